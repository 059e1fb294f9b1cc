// Register port, picture settings, status and counters.
module ilf_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        hold,           // port outputs quiet

  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        cfg_load,       // first-CTU header taken
  output logic [12:0] pic_width,
  output logic [12:0] pic_height,
  output logic        bit8,
  output logic [4:0]  alpha_offset,
  output logic [4:0]  beta_offset,
  output logic [5:0]  cb_delta,
  output logic [5:0]  cr_delta,

  input  logic        picture_active,
  input  logic        side_err,
  input  logic        unit_taken,
  input  logic        stall_in,
  input  logic        stall_out,
  input  logic        stall_order,

  output logic        bist_start,
  output logic        bist_hold,      // input links stopped for BIST
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [20:0] bist_fail
);

  // ADDRESS MAP
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_PIC_SIZE = 10'h001;
  localparam logic [9:0] ADDR_PIC_CFG = 10'h002;
  localparam logic [9:0] ADDR_PIC_CHROMA = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_BIST_CTRL = 10'h005;
  localparam logic [9:0] ADDR_BIST_FAIL = 10'h006;
  localparam logic [9:0] ADDR_UNITS = 10'h010;
  localparam logic [9:0] ADDR_STALL_IN = 10'h011;
  localparam logic [9:0] ADDR_STALL_OUT = 10'h012;
  localparam logic [9:0] ADDR_STALL_ORDER = 10'h013;

  localparam logic [31:0] BLOCK_ID = 32'h4246_4931;
  localparam logic [12:0] MAX_WIDTH = 13'd7680;
  localparam logic [12:0] MAX_HEIGHT = 13'd4320;
  localparam int WAKE_CYCLES = 3;

  // PORT REGISTERS
  logic        req_port;
  logic        wr_port;
  logic [9:0]  addr_port;
  logic [31:0] wdata_port;

  always_ff @(posedge clk) begin
    if (rst)
      req_port <= 1'b0;
    else
      req_port <= reg_req;
  end

  always_ff @(posedge clk) begin
    wr_port <= reg_wr;
    addr_port <= reg_addr;
    wdata_port <= reg_wdata;
  end

  // REQUEST SEQUENCE
  // Requests wait until the core reset has been low for WAKE_CYCLES. A request held
  // through the reset is then acknowledged in the seventh cycle after it ends.
  logic [1:0] wake_count;
  logic       awake;
  logic       pending;       // request taken, waiting for req to drop
  logic       serve;         // register access cycle

  assign awake = wake_count == 2'(WAKE_CYCLES);

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_count <= '0;
      pending <= 1'b0;
      serve <= 1'b0;
    end else begin
      if (!awake)
        wake_count <= wake_count + 2'd1;
      if (!req_port)
        pending <= 1'b0;
      else if (awake)
        pending <= 1'b1;
      serve <= req_port & awake & ~pending;
    end
  end

  // ADDRESS DECODE
  // The address is held from the port register on, so its decode is registered
  // a cycle before the access to keep the wide read mux off the decode.
  localparam int HIT_ID = 0;
  localparam int HIT_PIC_SIZE = 1;
  localparam int HIT_PIC_CFG = 2;
  localparam int HIT_PIC_CHROMA = 3;
  localparam int HIT_STATUS = 4;
  localparam int HIT_BIST_CTRL = 5;
  localparam int HIT_BIST_FAIL = 6;
  localparam int HIT_UNITS = 7;
  localparam int HIT_STALL_IN = 8;
  localparam int HIT_STALL_OUT = 9;
  localparam int HIT_STALL_ORDER = 10;

  logic [10:0] hit;

  always_ff @(posedge clk) begin
    hit[HIT_ID] <= addr_port == ADDR_ID;
    hit[HIT_PIC_SIZE] <= addr_port == ADDR_PIC_SIZE;
    hit[HIT_PIC_CFG] <= addr_port == ADDR_PIC_CFG;
    hit[HIT_PIC_CHROMA] <= addr_port == ADDR_PIC_CHROMA;
    hit[HIT_STATUS] <= addr_port == ADDR_STATUS;
    hit[HIT_BIST_CTRL] <= addr_port == ADDR_BIST_CTRL;
    hit[HIT_BIST_FAIL] <= addr_port == ADDR_BIST_FAIL;
    hit[HIT_UNITS] <= addr_port == ADDR_UNITS;
    hit[HIT_STALL_IN] <= addr_port == ADDR_STALL_IN;
    hit[HIT_STALL_OUT] <= addr_port == ADDR_STALL_OUT;
    hit[HIT_STALL_ORDER] <= addr_port == ADDR_STALL_ORDER;
  end

  logic write;
  logic read;

  assign write = serve & wr_port;
  assign read = serve & ~wr_port;

  // PICTURE SETTINGS
  logic [12:0] width_staged;
  logic [12:0] height_staged;
  logic        bit8_staged;
  logic [4:0]  alpha_staged;
  logic [4:0]  beta_staged;
  logic [5:0]  cb_staged;
  logic [5:0]  cr_staged;

  logic [12:0] width_in;
  logic [12:0] height_in;
  logic        size_ok;
  logic        size_write;
  logic        size_load;
  logic        cfg_write;
  logic        chroma_write;
  logic        size_clk;
  logic        cfg_clk;
  logic        chroma_clk;
  logic        settings_clk;

  assign width_in = wdata_port[12:0];
  assign height_in = wdata_port[28:16];
  assign size_ok = width_in[2:0] == 3'd0 && width_in != 13'd0 && width_in <= MAX_WIDTH
                && height_in[2:0] == 3'd0 && height_in != 13'd0 && height_in <= MAX_HEIGHT;
  assign size_write = write && hit[HIT_PIC_SIZE];
  assign size_load = size_write && size_ok;
  assign cfg_write = write && hit[HIT_PIC_CFG];
  assign chroma_write = write && hit[HIT_PIC_CHROMA];

  // The reset is in the enable of each gate in this unit, because a synchronous
  // reset needs a clock edge.
  clock_gate u_size_gate (
    .clk     (clk),
    .en      (size_load | rst),
    .test_en (scan_en),
    .gclk    (size_clk)
  );

  always_ff @(posedge size_clk) begin
    if (rst) begin
      width_staged <= MAX_WIDTH;
      height_staged <= MAX_HEIGHT;
    end else begin
      width_staged <= width_in;
      height_staged <= height_in;
    end
  end

  clock_gate u_cfg_gate (
    .clk     (clk),
    .en      (cfg_write | rst),
    .test_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      bit8_staged <= 1'b0;
      alpha_staged <= '0;
      beta_staged <= '0;
    end else begin
      bit8_staged <= wdata_port[0];
      alpha_staged <= wdata_port[12:8];
      beta_staged <= wdata_port[20:16];
    end
  end

  clock_gate u_chroma_gate (
    .clk     (clk),
    .en      (chroma_write | rst),
    .test_en (scan_en),
    .gclk    (chroma_clk)
  );

  always_ff @(posedge chroma_clk) begin
    if (rst) begin
      cb_staged <= '0;
      cr_staged <= '0;
    end else begin
      cb_staged <= wdata_port[5:0];
      cr_staged <= wdata_port[13:8];
    end
  end

  // ACTIVE SETTINGS
  // A write in the cfg_load cycle lands in the staged copy and waits for the next load.
  clock_gate u_settings_gate (
    .clk     (clk),
    .en      (cfg_load | rst),
    .test_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      pic_width <= MAX_WIDTH;
      pic_height <= MAX_HEIGHT;
      bit8 <= 1'b0;
      alpha_offset <= '0;
      beta_offset <= '0;
      cb_delta <= '0;
      cr_delta <= '0;
    end else begin
      pic_width <= width_staged;
      pic_height <= height_staged;
      bit8 <= bit8_staged;
      alpha_offset <= alpha_staged;
      beta_offset <= beta_staged;
      cb_delta <= cb_staged;
      cr_delta <= cr_staged;
    end
  end

  // BIST START
  logic start_write;
  logic start_refused;

  assign start_write = write && hit[HIT_BIST_CTRL] && wdata_port[0];
  assign start_refused = picture_active | bist_busy | cfg_load;
  assign bist_start = start_write & ~start_refused;

  // The input links stop from the cycle after a BIST_CTRL write reaches the port
  // registers. A first-CTU header taken before then is counted by the time the
  // start is decided, so it always refuses the start.
  assign bist_hold = (req_port & wr_port & (addr_port == ADDR_BIST_CTRL)) | bist_busy;

  // STATUS
  logic size_err;
  logic bist_refused;
  logic side_err_seen;
  logic side_err_event;
  logic status_write;

  assign status_write = write && hit[HIT_STATUS];

  always_ff @(posedge clk) begin
    if (rst)
      side_err_event <= 1'b0;
    else
      side_err_event <= side_err;
  end

  // A set in the same cycle as a clear wins.
  always_ff @(posedge clk) begin
    if (rst) begin
      size_err <= 1'b0;
      bist_refused <= 1'b0;
      side_err_seen <= 1'b0;
    end else begin
      if (size_write && !size_ok)
        size_err <= 1'b1;
      else if (status_write && wdata_port[0])
        size_err <= 1'b0;

      if (start_write && start_refused)
        bist_refused <= 1'b1;
      else if (status_write && wdata_port[1])
        bist_refused <= 1'b0;

      if (side_err_event)
        side_err_seen <= 1'b1;
      else if (status_write && wdata_port[2])
        side_err_seen <= 1'b0;
    end
  end

  // COUNTERS
  logic [3:0]  count_event;
  logic [31:0] units;
  logic [31:0] stalls_in;
  logic [31:0] stalls_out;
  logic [31:0] stalls_order;
  logic        units_clk;
  logic        stalls_in_clk;
  logic        stalls_out_clk;
  logic        stalls_order_clk;

  always_ff @(posedge clk) begin
    if (rst)
      count_event <= '0;
    else
      count_event <= {stall_order, stall_out, stall_in, unit_taken};
  end

  clock_gate u_units_gate (
    .clk     (clk),
    .en      (count_event[0] | rst),
    .test_en (scan_en),
    .gclk    (units_clk)
  );

  always_ff @(posedge units_clk) begin
    if (rst)
      units <= '0;
    else
      units <= units + 32'd1;
  end

  clock_gate u_stalls_in_gate (
    .clk     (clk),
    .en      (count_event[1] | rst),
    .test_en (scan_en),
    .gclk    (stalls_in_clk)
  );

  always_ff @(posedge stalls_in_clk) begin
    if (rst)
      stalls_in <= '0;
    else
      stalls_in <= stalls_in + 32'd1;
  end

  clock_gate u_stalls_out_gate (
    .clk     (clk),
    .en      (count_event[2] | rst),
    .test_en (scan_en),
    .gclk    (stalls_out_clk)
  );

  always_ff @(posedge stalls_out_clk) begin
    if (rst)
      stalls_out <= '0;
    else
      stalls_out <= stalls_out + 32'd1;
  end

  clock_gate u_stalls_order_gate (
    .clk     (clk),
    .en      (count_event[3] | rst),
    .test_en (scan_en),
    .gclk    (stalls_order_clk)
  );

  always_ff @(posedge stalls_order_clk) begin
    if (rst)
      stalls_order <= '0;
    else
      stalls_order <= stalls_order + 32'd1;
  end

  // READ MUX
  logic [31:0] read_value;

  assign read_value = ({32{hit[HIT_ID]}} & BLOCK_ID)
                    | ({32{hit[HIT_PIC_SIZE]}} & {3'd0, height_staged, 3'd0, width_staged})
                    | ({32{hit[HIT_PIC_CFG]}} & {11'd0, beta_staged, 3'd0, alpha_staged, 7'd0, bit8_staged})
                    | ({32{hit[HIT_PIC_CHROMA]}} & {18'd0, cr_staged, 2'd0, cb_staged})
                    | ({32{hit[HIT_STATUS]}} & {22'd0, bist_done, bist_busy, 3'd0, picture_active, 1'b0,
                                                 side_err_seen, bist_refused, size_err})
                    | ({32{hit[HIT_BIST_FAIL]}} & {11'd0, bist_fail})
                    | ({32{hit[HIT_UNITS]}} & units)
                    | ({32{hit[HIT_STALL_IN]}} & stalls_in)
                    | ({32{hit[HIT_STALL_OUT]}} & stalls_out)
                    | ({32{hit[HIT_STALL_ORDER]}} & stalls_order);

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst || hold)
      reg_ack <= 1'b0;
    else
      reg_ack <= serve;
  end

  always_ff @(posedge clk) begin
    reg_rdata <= read ? read_value : '0;
  end

endmodule
