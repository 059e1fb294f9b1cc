// Vertical and horizontal pass of one step, with the stores that carry samples between steps.
module ilf_deblock import ilf_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  pic_cfg_t cfg,

  // STEP
  input  logic step_valid,
  output logic step_take,
  input  logic [9:0] step_ux,
  input  logic [9:0] step_uy,
  input  logic [4:0] step_lx,
  input  logic [4:0] step_ly,
  input  logic step_unit,
  input  logic step_flush_right,
  input  logic step_flush_bottom,
  input  logic step_last,
  input  logic step_not_left,
  input  logic step_not_top,
  input  logic step_last_column,
  input  logic step_last_row,
  input  sao_param_t [2:0] step_own,
  input  sao_param_t [2:0] step_below,
  input  sao_param_t step_prev_own_y,
  input  sao_param_t step_prev_below_y,
  input  record_t step_record,
  input  sample_t [7:0][7:0] unit_luma,
  input  sample_t [1:0][3:0][3:0] unit_chroma,
  output logic unit_release,
  output logic idle,

  // HANDOFF TO THE OFFSET STAGE
  output logic hand_valid,
  input  logic hand_ready,
  output sample_t [9:0][9:0] window,               // luma rows 8uy-5.., columns 8ux-6..
  output sample_t [1:0][5:0][5:0] window_chroma,   // rows 4uy-4.., columns 4ux-5..
  output logic [7:0][1:0] top_sign,
  output logic [7:0][1:0] left_sign,
  output logic [1:0][3:0][1:0] top_sign_chroma,
  output logic top_signs_on,
  output logic left_signs_on,
  output logic below_row_chroma,                   // chroma row 60 takes the parameters below
  output logic [9:0] hand_ux,
  output logic [9:0] hand_uy,
  output logic hand_flush_right,
  output logic hand_flush_bottom,
  output logic hand_last,
  output sao_param_t [2:0] hand_own,
  output sao_param_t [2:0] hand_below,
  output sao_param_t hand_prev_own_y,

  // MEMORIES
  output logic [9:0] lbl_ce,
  output logic [9:0] lbl_we,
  output logic [9:0][7:0] lbl_addr,
  output logic [9:0][127:0] lbl_wdata,
  input  logic [9:0][127:0] lbl_rdata,
  output logic [7:0] lbc_ce,
  output logic [7:0] lbc_we,
  output logic [7:0][7:0] lbc_addr,
  output logic [7:0][127:0] lbc_wdata,
  input  logic [7:0][127:0] lbc_rdata,
  output logic ep_ce,
  output logic ep_we,
  output logic [7:0] ep_addr,
  output logic [63:0] ep_wdata,
  input  logic [63:0] ep_rdata,
  output logic csl_ce,
  output logic csl_we,
  output logic [6:0] csl_addr,
  output logic [63:0] csl_wdata,
  input  logic [63:0] csl_rdata,
  output logic csc_ce,
  output logic csc_we,
  output logic [6:0] csc_addr,
  output logic [63:0] csc_wdata,
  input  logic [63:0] csc_rdata
);

  // SCHEDULE
  // Cycle t of a step, counted from the cycle after the take. The offsets follow from LATENCY 4 of
  // ilf_bs and LATENCY 2 of ilf_edge, and from reads that return two cycles after their op.
  localparam logic [4:0] T_LBUF_READ = 5'd2;
  localparam logic [4:0] T_VERTICAL_GRADE = 5'd5;
  localparam logic [4:0] T_HORIZONTAL_GRADE = 5'd7;
  localparam logic [4:0] T_GRADE_WRITE = 5'd9;     // left grade for the next CTU, op one cycle later
  localparam logic [4:0] T_LINES = 5'd8;           // first lane input built
  localparam logic [4:0] T_RESULTS = 5'd11;        // first lane output taken
  localparam logic [4:0] T_STORE = 5'd15;          // first of seven row-store word writes
  localparam logic [4:0] T_SIGNS = 5'd19;          // signs of the written words taken
  localparam logic [4:0] T_WRITE = 5'd20;
  localparam logic [4:0] T_END = 5'd20;
  localparam logic [4:0] T_END_LBUF = 5'd23;       // after three line-buffer writes
  localparam logic [4:0] T_END_STORE = 5'd28;      // after eight column-store writes

  typedef struct packed {
    logic intra;
    logic l0_used;
    logic [3:0] l0_id;
    logic l1_used;
    logic [3:0] l1_id;
    logic [MV_BITS-1:0] mv0_x;
    logic [MV_BITS-1:0] mv0_y;
    logic [MV_BITS-1:0] mv1_x;
    logic [MV_BITS-1:0] mv1_y;
    logic [QP_BITS-1:0] qp;
  } neighbor_t;

  typedef struct packed {
    logic [ALPHA_BITS-1:0] alpha_y;
    logic [BETA_BITS-1:0] beta_y;
    logic [ALPHA_BITS-1:0] alpha_cb;
    logic [BETA_BITS-1:0] beta_cb;
    logic [ALPHA_BITS-1:0] alpha_cr;
    logic [BETA_BITS-1:0] beta_cr;
  } thresholds_t;

  typedef struct packed {
    logic [1:0] luma_on;
    logic [1:0] chroma_on;
    thresholds_t limits;
  } grade_t;

  typedef struct packed {
    logic luma_on;
    logic chroma_on;
    thresholds_t limits;
  } half_grade_t;

  function automatic neighbor_t neighbor_of(record_t r);
    neighbor_t n;
    n.intra = r.intra;
    n.l0_used = r.l0_used;
    n.l0_id = r.l0_id;
    n.l1_used = r.l1_used;
    n.l1_id = r.l1_id;
    n.mv0_x = r.mv0_x;
    n.mv0_y = r.mv0_y;
    n.mv1_x = r.mv1_x;
    n.mv1_y = r.mv1_y;
    n.qp = r.qp;
    return n;
  endfunction

  function automatic record_t record_of(neighbor_t n);
    record_t r;
    r = '0;
    r.intra = n.intra;
    r.l0_used = n.l0_used;
    r.l0_id = n.l0_id;
    r.l1_used = n.l1_used;
    r.l1_id = n.l1_id;
    r.mv0_x = n.mv0_x;
    r.mv0_y = n.mv0_y;
    r.mv1_x = n.mv1_x;
    r.mv1_y = n.mv1_y;
    r.qp = n.qp;
    return r;
  endfunction

  // Directions as one-hot {EO 45, EO 135, EO 90, EO 0}, decoded at the take.
  function automatic logic [3:0] direction_of(logic [2:0] kind);
    return {kind == SAO_EO_45, kind == SAO_EO_135, kind == SAO_EO_90, kind == SAO_EO_0};
  endfunction

  function automatic logic [1:0] upper_sign(logic [3:0] direction, sample_t p, sample_t left, sample_t middle,
                                            sample_t right);
    return ({2{direction[1]}} & sao_sign(p, middle)) | ({2{direction[2]}} & sao_sign(p, left))
         | ({2{direction[3]}} & sao_sign(p, right));
  endfunction

  // STEP REGISTERS
  logic active;
  logic [4:0] t;
  logic [4:0] t_end;
  logic [9:0] ux;
  logic [9:0] uy;
  logic [4:0] lx;
  logic [4:0] ly;
  logic unit;
  logic flush_right;
  logic flush_bottom;
  logic last;
  sao_param_t [2:0] own;
  sao_param_t [2:0] below;
  sao_param_t prev_own_y;
  record_t record;
  logic [15:0] ly_select;              // one-hot write selects of the row-indexed stores
  logic [3:0] own_direction;           // luma
  logic [2:0][3:0] below_direction;
  logic [3:0] prev_below_direction;    // luma
  logic from_store;                    // first unit column after another CTU: left data from the column store
  logic to_store;                      // last unit column before another CTU
  logic lbuf_read;                     // first unit row below another CTU row
  logic lbuf_write;                    // last unit row above another CTU row
  logic row_above;                     // the unit row above is in this CTU
  logic overflow;                      // column-store words past the CTU row, in the bottom flush row

  logic hand;
  logic at_end;                        // t has reached t_end
  logic [4:0] t_next;
  logic step_clk;

  assign step_take = step_valid && !active;
  assign idle = !active;
  assign hand_valid = active && at_end;
  assign hand = hand_valid && hand_ready;
  assign t_next = step_take ? 5'd0 : active && !at_end && !hand ? t + 5'd1 : t;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      t <= 5'd0;
      at_end <= 1'b0;
    end else begin
      active <= step_take || (active && !hand);
      t <= t_next;
      at_end <= !step_take && active && !hand && (at_end || t_next == t_end);
    end
  end

  // Decodes of t are registered one cycle ahead, since each enables or selects wide register groups.
  logic first;                         // t = 0
  logic at_1;
  logic at_2;
  logic at_3;
  logic at_vertical_grade;
  logic at_horizontal_grade;
  logic at_grade_write;
  logic at_results;
  logic at_signs;
  logic at_lbuf_read;
  logic store_reading;                 // column-store ops of reads, t = 0 .. 7
  logic capturing;                     // column-store words back, t = 2 .. 9
  logic lining;
  logic resulting;
  logic lbuf_writing;
  logic store_writing;
  logic [2:0] capture_index;
  logic [2:0] line_slot;
  logic [2:0] result_slot;
  logic [2:0] write_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= 1'b0;
      at_1 <= 1'b0;
      at_2 <= 1'b0;
      at_3 <= 1'b0;
      at_vertical_grade <= 1'b0;
      at_horizontal_grade <= 1'b0;
      at_grade_write <= 1'b0;
      at_results <= 1'b0;
      at_signs <= 1'b0;
      at_lbuf_read <= 1'b0;
      store_reading <= 1'b0;
      capturing <= 1'b0;
      lining <= 1'b0;
      resulting <= 1'b0;
      lbuf_writing <= 1'b0;
      store_writing <= 1'b0;
    end else begin
      first <= step_take;
      at_1 <= !step_take && first;
      at_2 <= !step_take && at_1;
      at_3 <= !step_take && at_2;
      at_vertical_grade <= !step_take && active && !hand && t_next == T_VERTICAL_GRADE;
      at_horizontal_grade <= !step_take && active && !hand && t_next == T_HORIZONTAL_GRADE;
      at_grade_write <= !step_take && active && !hand && t_next == T_GRADE_WRITE;
      at_results <= !step_take && active && !hand && t_next == T_RESULTS;
      at_signs <= !step_take && active && !hand && t_next == T_SIGNS;
      at_lbuf_read <= !step_take && active && !hand && t_next == T_LBUF_READ;
      store_reading <= step_take || (active && !hand && t_next <= 5'd7);
      capturing <= !step_take && active && !hand && t_next >= 5'd2 && t_next <= 5'd9;
      lining <= !step_take && active && !hand && t_next >= T_LINES && t_next < T_LINES + 5'd8;
      resulting <= !step_take && active && !hand && t_next >= T_RESULTS && t_next < T_RESULTS + 5'd8;
      lbuf_writing <= !step_take && active && !hand && t_next >= T_WRITE && t_next < T_WRITE + 5'd3;
      store_writing <= !step_take && active && !hand && t_next >= T_WRITE && t_next < T_WRITE + 5'd8;
    end
  end

  always_ff @(posedge clk) begin
    capture_index <= 3'(t_next - 5'd2);
    line_slot <= 3'(t_next - T_LINES);
    result_slot <= 3'(t_next - T_RESULTS);
    write_index <= 3'(t_next - T_WRITE);
  end

  clock_gate u_step_gate (
    .clk(clk),
    .en(step_take),
    .test_en(scan_en),
    .gclk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    ux <= step_ux;
    uy <= step_uy;
    lx <= step_lx;
    ly <= step_ly;
    unit <= step_unit;
    flush_right <= step_flush_right;
    flush_bottom <= step_flush_bottom;
    last <= step_last;
    own <= step_own;
    below <= step_below;
    prev_own_y <= step_prev_own_y;
    record <= step_record;
    own_direction <= direction_of(step_own[0].kind);
    ly_select <= 16'(1) << step_ly[3:0];
    for (int comp = 0; comp < 3; comp++)
      below_direction[comp] <= direction_of(step_below[comp].kind);
    prev_below_direction <= direction_of(step_prev_below_y.kind);
    from_store <= step_lx == 5'd0 && step_not_left;
    to_store <= step_lx == 5'd15 && !step_last_column;
    lbuf_read <= step_ly == 5'd0 && step_not_top;
    lbuf_write <= step_ly == 5'd15 && !step_last_row;
    row_above <= step_ly != 5'd0;
    overflow <= step_ly[4];
    if (step_lx == 5'd15 && !step_last_column)
      t_end <= T_END_STORE;
    else if (step_ly == 5'd15 && !step_last_row)
      t_end <= T_END_LBUF;
    else
      t_end <= T_END;
  end

  // RECORDS
  // The record of the unit above comes with the row-store slot.
  neighbor_t [15:0] left_store;        // packed, so that the gated elements are not taken for a memory
  neighbor_t previous;
  neighbor_t above;
  logic previous_load;
  logic previous_clk;
  logic [15:0] left_store_load;
  logic [15:0] left_store_clk;

  assign previous_load = first && unit;

  clock_gate u_previous_gate (
    .clk(clk),
    .en(previous_load),
    .test_en(scan_en),
    .gclk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= neighbor_of(record);
  end

  for (genvar i = 0; i < 16; i++) begin : g_left_store
    assign left_store_load[i] = first && unit && to_store && ly_select[i];

    clock_gate u_left_store_gate (
      .clk(clk),
      .en(left_store_load[i]),
      .test_en(scan_en),
      .gclk(left_store_clk[i])
    );

    always_ff @(posedge left_store_clk[i]) begin
      left_store[i] <= neighbor_of(record);
    end
  end

  // EDGE PARAMETERS
  // Words 240 to 255 hold the left grades of the previous CTU, one for each unit row. The last unit row
  // fills words 0 to 239 at most.
  logic [2:0][7:0] edge_acc;
  record_t top_record;
  logic grade_read;                    // op at t = 2, captured at t = 3
  logic grade_write;
  logic [3:0][7:0] ep_low;             // bits 7:0 of each 16-bit lane
  logic [14:0] ep_high;                // bits 15:8 of lanes 0 and 1, grade words only
  logic [46:0] ep_grade;
  logic [2:0] edge_acc_load;
  logic [2:0] edge_acc_clk;

  assign grade_read = at_1 && from_store && !flush_bottom;
  assign grade_write = at_grade_write && to_store && !flush_bottom;
  assign ep_wdata = {8'b0, ep_low[3], 8'b0, ep_low[2], 1'b0, ep_high[14:8], ep_low[1], ep_high[7:0], ep_low[0]};
  assign ep_grade = {ep_rdata[30:24], ep_rdata[15:8], ep_rdata[55:48], ep_rdata[39:32], ep_rdata[23:16],
                     ep_rdata[7:0]};

  always_comb begin
    top_record = '0;
    top_record.intra = ep_rdata[16 * ux[1:0]];
    top_record.qp = ep_rdata[16 * ux[1:0] + 1 +: QP_BITS];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ep_ce <= 1'b0;
      ep_we <= 1'b0;
    end else begin
      ep_ce <= 1'b0;
      ep_we <= 1'b0;
      if (first && unit && lbuf_read) begin
        ep_ce <= 1'b1;
      end
      if (first && unit && lbuf_write
          && (ux[1:0] == 2'd3 || ux == 10'(cfg.width >> 3) - 10'd1)) begin
        ep_ce <= 1'b1;
        ep_we <= 1'b1;
      end
      if (grade_read)
        ep_ce <= 1'b1;
      if (grade_write) begin
        ep_ce <= 1'b1;
        ep_we <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ep_addr <= first ? ux[9:2] : {4'b1111, ly[3:0]};
  end

  for (genvar u = 0; u < 3; u++) begin : g_edge_acc
    assign edge_acc_load[u] = first && lbuf_write && ux[1:0] == 2'(u);

    clock_gate u_edge_acc_gate (
      .clk(clk),
      .en(edge_acc_load[u]),
      .test_en(scan_en),
      .gclk(edge_acc_clk[u])
    );

    always_ff @(posedge edge_acc_clk[u]) begin
      edge_acc[u] <= {record.qp, record.intra};
    end
  end

  // GRADES
  record_t bs_p;
  record_t bs_q;                       // a copy of the record, away from the fan-out into the stores
  logic bs_horizontal;
  logic bs_top;
  logic bs_exists;
  logic bs_grid;
  logic [1:0] bs_luma_on;
  logic [1:0] bs_chroma_on;
  thresholds_t bs_limits;
  logic neighbor_load;
  logic neighbor_clk;
  logic record_copy_clk;

  assign neighbor_load = first || at_2;

  clock_gate u_neighbor_gate (
    .clk(clk),
    .en(neighbor_load),
    .test_en(scan_en),
    .gclk(neighbor_clk)
  );

  clock_gate u_record_copy_gate (
    .clk(clk),
    .en(first),
    .test_en(scan_en),
    .gclk(record_copy_clk)
  );

  always_ff @(posedge neighbor_clk) begin
    if (first) begin
      bs_p <= record_of(from_store ? left_store[ly[3:0]] : previous);
      bs_horizontal <= 1'b0;
      bs_top <= 1'b0;
      bs_exists <= unit && ux != 10'd0;
      bs_grid <= !ux[0];
    end else begin
      bs_p <= lbuf_read ? top_record : record_of(above);
      bs_horizontal <= 1'b1;
      bs_top <= lbuf_read;
      bs_exists <= unit && uy != 10'd0;
      bs_grid <= !uy[0];
    end
  end

  always_ff @(posedge record_copy_clk) begin
    bs_q <= record;
  end

  ilf_bs u_bs (
    .clk(clk),
    .p_rec(bs_p),
    .q_rec(bs_q),
    .horizontal(bs_horizontal),
    .use_top_motion(bs_top),
    .edge_exists(bs_exists),
    .chroma_grid(bs_grid),
    .cfg(cfg),
    .luma_on(bs_luma_on),
    .chroma_on(bs_chroma_on),
    .alpha_y(bs_limits.alpha_y),
    .beta_y(bs_limits.beta_y),
    .alpha_cb(bs_limits.alpha_cb),
    .beta_cb(bs_limits.beta_cb),
    .alpha_cr(bs_limits.alpha_cr),
    .beta_cr(bs_limits.beta_cr)
  );

  grade_t vertical_grade;
  grade_t horizontal_grade;
  half_grade_t left_grade;              // left four columns of the horizontal region
  half_grade_t previous_grade;
  half_grade_t right_grade;
  logic vertical_grade_clk;
  logic horizontal_grade_clk;
  logic left_grade_load;
  logic left_grade_clk;
  logic hand_clk;                       // also the left data that only the handoff loads

  assign right_grade = '{luma_on: horizontal_grade.luma_on[1], chroma_on: horizontal_grade.chroma_on[1],
                         limits: horizontal_grade.limits};
  assign left_grade_load = (first && (flush_bottom || !from_store)) || (at_3 && from_store && !flush_bottom);

  clock_gate u_vertical_grade_gate (
    .clk(clk),
    .en(at_vertical_grade),
    .test_en(scan_en),
    .gclk(vertical_grade_clk)
  );

  clock_gate u_horizontal_grade_gate (
    .clk(clk),
    .en(at_horizontal_grade),
    .test_en(scan_en),
    .gclk(horizontal_grade_clk)
  );

  clock_gate u_left_grade_gate (
    .clk(clk),
    .en(left_grade_load),
    .test_en(scan_en),
    .gclk(left_grade_clk)
  );

  clock_gate u_hand_gate (
    .clk(clk),
    .en(hand),
    .test_en(scan_en),
    .gclk(hand_clk)
  );

  always_ff @(posedge vertical_grade_clk) begin
    vertical_grade <= '{luma_on: bs_luma_on, chroma_on: bs_chroma_on, limits: bs_limits};
  end

  always_ff @(posedge horizontal_grade_clk) begin
    horizontal_grade <= '{luma_on: bs_luma_on, chroma_on: bs_chroma_on, limits: bs_limits};
  end

  always_ff @(posedge left_grade_clk) begin
    if (at_3 && from_store && !flush_bottom)
      left_grade <= half_grade_t'(ep_grade);
    else if (flush_bottom)
      left_grade <= '0;
    else
      left_grade <= previous_grade;
  end

  always_ff @(posedge hand_clk) begin
    previous_grade <= right_grade;
  end

  // EDGE-PARAMETER WRITE DATA
  logic edge_data_load;
  logic edge_data_clk;

  assign edge_data_load = first || grade_write;

  clock_gate u_edge_data_gate (
    .clk(clk),
    .en(edge_data_load),
    .test_en(scan_en),
    .gclk(edge_data_clk)
  );

  always_ff @(posedge edge_data_clk) begin
    if (first) begin
      ep_high <= '0;
      for (int u = 0; u < 4; u++)
        ep_low[u] <= u == 32'(ux[1:0]) || u == 3 ? {record.qp, record.intra} : edge_acc[u % 3];
    end else begin
      {ep_high, ep_low} <= right_grade;
    end
  end

  // LINE BUFFERS
  logic [7:0][41:0] lbuf_luma_entry;
  logic [1:0][3:0][31:0] lbuf_chroma_entry;
  logic [8:0][41:0] lbuf_luma;
  logic [1:0][7:0][31:0] lbuf_chroma;
  logic storing;
  logic [2:0] store_index;
  logic [7:0][127:0] store_word;                   // the eighth is never written
  logic [6:0][127:0] store_data;

  ilf_linebuf u_linebuf (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ux(ux),
    .start(first),
    .start_read(lbuf_read),
    .start_write(lbuf_write),
    .read(at_lbuf_read && lbuf_read),
    .write(lbuf_writing && lbuf_write),
    .write_slot(write_index[1:0]),
    .flush_right(flush_right),
    .luma_entry(lbuf_luma_entry),
    .chroma_entry(lbuf_chroma_entry),
    .luma_column(lbuf_luma),
    .chroma_column(lbuf_chroma),
    .store_slot(lx),
    .store_read(first && row_above),
    .store_write(storing),
    .store_index(store_index),
    .store_word(store_word[store_index]),
    .store_data(store_data),
    .lbl_ce(lbl_ce),
    .lbl_we(lbl_we),
    .lbl_addr(lbl_addr),
    .lbl_wdata(lbl_wdata),
    .lbl_rdata(lbl_rdata),
    .lbc_ce(lbc_ce),
    .lbc_we(lbc_we),
    .lbc_addr(lbc_addr),
    .lbc_wdata(lbc_wdata),
    .lbc_rdata(lbc_rdata)
  );

  // ROW STORES
  // The slot of each unit column lies in the chroma line buffer's spare words. Its seven words are
  // written one a cycle from T_STORE, so the fields are packed in the order they become final. The last
  // word goes in the cycle that may take the next step, whose registers change only at the end of it.
  typedef struct packed {
    logic [13:0] spare;
    neighbor_t record;                             // unit of this column
    sample_t [1:0][1:0][3:0] deblocked_chroma;     // horizontal region rows 2, 3
    sample_t [7:0] deblocked;                      // horizontal region row 7
    sample_t [1:0][2:0][3:0] vertical_chroma;      // vertical region rows 1 .. 3
    sample_t [3:0][7:0] vertical;                  // vertical region rows 4 .. 7
  } slot_t;

  slot_t slot_out;
  slot_t slot_in;
  logic store_on;                                  // nothing below reads the slot of a last or flush row

  sample_t [3:0][7:0] above_rows;                  // rows 8uy-4 .. 8uy-1
  sample_t [1:0][2:0][3:0] above_rows_chroma;      // rows 4uy-3 .. 4uy-1
  sample_t [7:0] top_row;                          // row 8uy-5
  sample_t [1:0][1:0][3:0] top_rows_chroma;        // rows 4uy-4, 4uy-3
  logic above_load;
  logic above_clk;

  sample_t [7:0][7:0] vertical_out;                // [row][column], columns 8ux-4 ..
  sample_t [1:0][3:0][3:0] vertical_out_chroma;    // columns 4ux-2 ..
  sample_t [7:0][7:0] horizontal_out;              // rows 8uy-4 ..
  sample_t [1:0][3:0][3:0] horizontal_out_chroma;  // rows 4uy-2 ..

  assign store_on = !lbuf_write && !flush_bottom;

  always_comb begin
    slot_out.spare = '0;
    slot_out.record = neighbor_of(record);
    slot_out.vertical = vertical_out[7:4];
    slot_out.deblocked = horizontal_out[7];
    for (int comp = 0; comp < 2; comp++) begin
      slot_out.vertical_chroma[comp] = vertical_out_chroma[comp][3:1];
      slot_out.deblocked_chroma[comp] = horizontal_out_chroma[comp][3:2];
    end
    store_word = {128'b0, slot_out};
    slot_in = slot_t'(store_data);
  end

  always_ff @(posedge clk) begin
    if (rst)
      storing <= 1'b0;
    else if (!step_take && active && !hand && t_next == T_STORE)
      storing <= store_on;
    else if (store_index == 3'd6)
      storing <= 1'b0;
  end

  always_ff @(posedge clk) begin
    store_index <= storing ? store_index + 3'd1 : 3'd0;
  end

  // A CTU's first unit row takes its rows above from the line buffer or not at all, so no slot is read
  // before it is written in the picture.
  assign above_load = at_2 && row_above;

  clock_gate u_above_gate (
    .clk(clk),
    .en(above_load),
    .test_en(scan_en),
    .gclk(above_clk)
  );

  always_ff @(posedge above_clk) begin
    above_rows <= slot_in.vertical;
    above_rows_chroma <= slot_in.vertical_chroma;
    top_row <= slot_in.deblocked;
    top_rows_chroma <= slot_in.deblocked_chroma;
  end

  assign above = slot_in.record;

  // Rows above the horizontal edge, from the line buffer in a CTU row's first unit row.
  sample_t [3:0][7:0] above_h;
  sample_t [1:0][2:0][3:0] above_h_chroma;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int r = 0; r < 4; r++)
        above_h[r][c] = lbuf_read ? lbuf_luma[c + 1][30 - 10 * r +: 10] : above_rows[r][c];
    end
    for (int comp = 0; comp < 2; comp++) begin
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 3; r++)
          above_h_chroma[comp][r][c] = lbuf_read ? lbuf_chroma[comp][4 + c][20 - 10 * r +: 10]
                                                 : above_rows_chroma[comp][r][c];
      end
    end
  end

  // LEFT DATA
  sample_t [7:0][3:0] left_recon;                  // columns 8ux-4 .. 8ux-1, rows 8uy ..
  sample_t [1:0][3:0][2:0] left_recon_chroma;      // columns 4ux-3 .. 4ux-1
  sample_t [7:0][1:0] left_deblocked;              // columns 8ux-6, 8ux-5, rows 8uy-4 ..
  sample_t [1:0] left_row4;                        // row 8uy+4
  sample_t [1:0] left_top;                         // row 8uy-5
  sample_t [2:0] left_lower;                       // column 8ux-5, rows 8uy+5 .. 8uy+7
  logic [7:0][1:0] left_sign_store;                // column 8ux-5 against its left neighbour
  sample_t [1:0][3:0][2:0] left_deblocked_chroma;  // columns 4ux-5 .. 4ux-3, rows 4uy-2 ..
  sample_t [1:0][1:0][2:0] left_top_chroma;        // rows 4uy-4, 4uy-3
  sample_t [1:0][1:0][1:0] left_lower_chroma;      // [component][row 4uy+2, 4uy+3][column 4ux-4, 4ux-3]

  // CTU crossing
  sample_t column_top;                             // deblocked column 123 of the previous word group
  sample_t [1:0][1:0][2:0] column_top_chroma;
  sample_t [1:0][1:0][1:0] carry_chroma;           // columns 60, 61 rows 62, 63 of the previous CTU
  logic [1:0] carry_sign;                          // column 123 row 124 against row 123, EO 90 or 135
  logic [3:0][11:0] luma_overflow;                 // {deblocked, sign} of words 128 .. 131
  logic [1:0][1:0][29:0] chroma_overflow;          // deblocked of words 64, 65 per component
  sample_t [1:0] corner_chroma;                    // column 59 row 61, before the row below overwrites it

  logic [61:0] luma_read;
  logic [59:0] chroma_read;
  logic read_comp;
  logic left_top_load;
  logic left_top_clk;
  logic [7:0] capture_load;                        // column-store word k back
  logic [7:0] recon_load;
  logic [7:0] recon_clk;
  logic [7:0] deblocked_load;
  logic [7:0] deblocked_clk;

  always_comb begin
    read_comp = capture_index[2];
    if (overflow)
      luma_read = {luma_overflow[capture_index[1:0]][1:0], luma_overflow[capture_index[1:0]][11:2], 50'b0};
    else
      luma_read = csl_rdata[61:0];
    if (overflow)
      chroma_read = {chroma_overflow[read_comp][capture_index[0]], 30'b0};
    else
      chroma_read = csc_rdata[59:0];
  end

  // Top and lower corners
  assign left_top_load = (at_1 && from_store) || hand;

  clock_gate u_left_top_gate (
    .clk(clk),
    .en(left_top_load),
    .test_en(scan_en),
    .gclk(left_top_clk)
  );

  always_ff @(posedge left_top_clk) begin
    if (hand) begin
      left_top[1] <= top_row[7];
      for (int comp = 0; comp < 2; comp++) begin
        for (int r = 0; r < 2; r++) begin
          left_top_chroma[comp][r] <= top_rows_chroma[comp][r][3:1];
          left_lower_chroma[comp][r] <= vertical_out_chroma[comp][2 + r][3:2];
        end
      end
    end else begin
      left_top[1] <= column_top;
      left_top_chroma <= column_top_chroma;
      left_lower_chroma <= carry_chroma;
    end
  end

  always_ff @(posedge hand_clk) begin
    left_top[0] <= top_row[6];
    left_row4[0] <= vertical_out[4][6];
    for (int r = 0; r < 8; r++)
      left_deblocked[r][0] <= horizontal_out[r][6];
  end

  // Column-store words
  // Word k of a read comes back with capture_index k and loads row k of the luma registers and
  // row k mod 4 of chroma component k / 4.
  for (genvar k = 0; k < 8; k++) begin : g_word
    assign capture_load[k] = capturing && from_store && capture_index == 3'(k);
    assign recon_load[k] = capture_load[k] || at_results;
    assign deblocked_load[k] = capture_load[k] || hand;

    clock_gate u_recon_gate (
      .clk(clk),
      .en(recon_load[k]),
      .test_en(scan_en),
      .gclk(recon_clk[k])
    );

    clock_gate u_deblocked_gate (
      .clk(clk),
      .en(deblocked_load[k]),
      .test_en(scan_en),
      .gclk(deblocked_clk[k])
    );

    always_ff @(posedge recon_clk[k]) begin
      if (at_results) begin
        left_recon[k] <= unit_luma[k][7:4];
        left_recon_chroma[k / 4][k % 4] <= unit_chroma[k / 4][k % 4][3:1];
      end else begin
        left_recon[k] <= luma_read[39:0];
        left_recon_chroma[k / 4][k % 4] <= chroma_read[29:0];
      end
    end

    always_ff @(posedge deblocked_clk[k]) begin
      if (hand) begin
        left_deblocked[k][1] <= horizontal_out[k][7];
        left_deblocked_chroma[k / 4][k % 4] <= horizontal_out_chroma[k / 4][k % 4][3:1];
      end else begin
        left_deblocked[k][1] <= luma_read[59:50];
        left_deblocked_chroma[k / 4][k % 4] <= chroma_read[59:30];
      end
    end

    if (k == 4) begin : g_row4
      always_ff @(posedge deblocked_clk[k]) begin
        if (hand)
          left_row4[1] <= vertical_out[4][7];
        else
          left_row4[1] <= luma_read[49:40];
      end
    end

    if (k >= 5) begin : g_lower
      always_ff @(posedge deblocked_clk[k]) begin
        if (hand)
          left_lower[k - 5] <= vertical_out[k][7];
        else
          left_lower[k - 5] <= luma_read[49:40];
      end
    end

    // Words 0, 1, 4 and 5 load only two sign bits here, which keep their mux.
    if (k % 4 < 2) begin : g_sign
      always_ff @(posedge clk) begin
        if (capture_load[k])
          left_sign_store[k] <= luma_read[61:60];
      end
    end else begin : g_column_top
      logic column_top_clk;

      clock_gate u_column_top_gate (
        .clk(clk),
        .en(capture_load[k]),
        .test_en(scan_en),
        .gclk(column_top_clk)
      );

      always_ff @(posedge column_top_clk) begin
        left_sign_store[k] <= luma_read[61:60];
        column_top_chroma[k / 4][k % 2] <= chroma_read[59:30];
      end

      if (k == 7) begin : g_luma
        always_ff @(posedge column_top_clk) begin
          column_top <= luma_read[59:50];
        end
      end
    end
  end

  assign unit_release = at_results && unit;

  // LANES
  logic [3:0] lane_chroma;
  logic [3:0] lane_on;
  sample_t [3:0][7:0] lane_line;
  logic [3:0][ALPHA_BITS-1:0] lane_alpha;
  logic [3:0][BETA_BITS-1:0] lane_beta;
  sample_t [3:0][7:0] lane_out;
  logic lane_clk;
  logic [7:0] result_load;                         // one per result slot
  logic [7:0] result_clk;

  function automatic logic [ALPHA_BITS-1:0] alpha_of(thresholds_t limits, int comp);
    return comp == 0 ? limits.alpha_y : comp == 1 ? limits.alpha_cb : limits.alpha_cr;
  endfunction

  function automatic logic [BETA_BITS-1:0] beta_of(thresholds_t limits, int comp);
    return comp == 0 ? limits.beta_y : comp == 1 ? limits.beta_cb : limits.beta_cr;
  endfunction

  clock_gate u_lane_gate (
    .clk(clk),
    .en(lining),
    .test_en(scan_en),
    .gclk(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int l = 0; l < 4; l++) begin
      lane_line[l] <= '0;
      case (line_slot)
        3'd0, 3'd3: begin
          int r;
          r = line_slot == 3'd0 ? l : 4 + l;
          lane_chroma[l] <= 1'b0;
          lane_on[l] <= vertical_grade.luma_on[r / 4];
          lane_alpha[l] <= vertical_grade.limits.alpha_y;
          lane_beta[l] <= vertical_grade.limits.beta_y;
          for (int c = 0; c < 4; c++) begin
            lane_line[l][c] <= left_recon[r][c];
            lane_line[l][4 + c] <= unit_luma[r][c];
          end
        end
        3'd1, 3'd2: begin
          int comp;
          comp = line_slot == 3'd1 ? 0 : 1;
          lane_chroma[l] <= 1'b1;
          lane_on[l] <= vertical_grade.chroma_on[l / 2];
          lane_alpha[l] <= alpha_of(vertical_grade.limits, comp + 1);
          lane_beta[l] <= beta_of(vertical_grade.limits, comp + 1);
          for (int c = 0; c < 3; c++) begin
            lane_line[l][1 + c] <= left_recon_chroma[comp][l][c];
            lane_line[l][4 + c] <= unit_chroma[comp][l][c];
          end
        end
        3'd4, 3'd5: begin
          int c;
          c = line_slot == 3'd4 ? l : 4 + l;
          lane_chroma[l] <= 1'b0;
          if (line_slot == 3'd4) begin
            lane_on[l] <= left_grade.luma_on;
            lane_alpha[l] <= left_grade.limits.alpha_y;
            lane_beta[l] <= left_grade.limits.beta_y;
          end else begin
            lane_on[l] <= horizontal_grade.luma_on[0];
            lane_alpha[l] <= horizontal_grade.limits.alpha_y;
            lane_beta[l] <= horizontal_grade.limits.beta_y;
          end
          for (int r = 0; r < 4; r++) begin
            lane_line[l][r] <= above_h[r][c];
            lane_line[l][4 + r] <= vertical_out[r][c];
          end
        end
        default: begin
          int comp;
          comp = line_slot == 3'd6 ? 0 : 1;
          lane_chroma[l] <= 1'b1;
          if (l < 2) begin
            lane_on[l] <= left_grade.chroma_on;
            lane_alpha[l] <= alpha_of(left_grade.limits, comp + 1);
            lane_beta[l] <= beta_of(left_grade.limits, comp + 1);
          end else begin
            lane_on[l] <= horizontal_grade.chroma_on[0];
            lane_alpha[l] <= alpha_of(horizontal_grade.limits, comp + 1);
            lane_beta[l] <= beta_of(horizontal_grade.limits, comp + 1);
          end
          for (int r = 0; r < 3; r++) begin
            lane_line[l][1 + r] <= above_h_chroma[comp][r][l];
            lane_line[l][4 + r] <= vertical_out_chroma[comp][r][l];
          end
        end
      endcase
    end
  end

  ilf_edge #(.LANES(4)) u_edge (
    .clk(clk),
    .chroma(lane_chroma),
    .on(lane_on),
    .line_in(lane_line),
    .alpha(lane_alpha),
    .beta(lane_beta),
    .line_out(lane_out)
  );

  // Lane results
  for (genvar slot = 0; slot < 8; slot++) begin : g_result
    assign result_load[slot] = resulting && result_slot == 3'(slot);

    clock_gate u_result_gate (
      .clk(clk),
      .en(result_load[slot]),
      .test_en(scan_en),
      .gclk(result_clk[slot])
    );
  end

  always_ff @(posedge result_clk[0]) begin
    for (int l = 0; l < 4; l++)
      vertical_out[l] <= lane_out[l];
  end

  always_ff @(posedge result_clk[3]) begin
    for (int l = 0; l < 4; l++)
      vertical_out[4 + l] <= lane_out[l];
  end

  for (genvar comp = 0; comp < 2; comp++) begin : g_vertical_chroma
    always_ff @(posedge result_clk[1 + comp]) begin
      for (int l = 0; l < 4; l++)
        vertical_out_chroma[comp][l] <= lane_out[l][5:2];
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_horizontal
    always_ff @(posedge result_clk[4 + half]) begin
      for (int l = 0; l < 4; l++)
        for (int r = 0; r < 8; r++)
          horizontal_out[r][4 * half + l] <= lane_out[l][r];
    end
  end

  for (genvar comp = 0; comp < 2; comp++) begin : g_horizontal_chroma
    always_ff @(posedge result_clk[6 + comp]) begin
      for (int l = 0; l < 4; l++)
        for (int r = 0; r < 4; r++)
          horizontal_out_chroma[comp][r][l] <= lane_out[l][2 + r];
    end
  end

  // WINDOW
  always_comb begin
    window[0][1:0] = left_top;
    window[0][9:2] = top_row;
    for (int r = 0; r < 8; r++) begin
      window[1 + r][1:0] = left_deblocked[r];
      window[1 + r][9:2] = horizontal_out[r];
    end
    window[9][1:0] = left_row4;
    window[9][9:2] = vertical_out[4];

    for (int comp = 0; comp < 2; comp++) begin
      for (int c = 0; c < 3; c++) begin
        window_chroma[comp][0][c] = left_top_chroma[comp][0][c];
        window_chroma[comp][0][3 + c] = top_rows_chroma[comp][0][c];
        window_chroma[comp][1][c] = left_top_chroma[comp][1][c];
        window_chroma[comp][1][3 + c] = top_rows_chroma[comp][1][c];
        for (int r = 0; r < 4; r++) begin
          window_chroma[comp][2 + r][c] = left_deblocked_chroma[comp][r][c];
          window_chroma[comp][2 + r][3 + c] = horizontal_out_chroma[comp][r][c];
        end
      end
      // Row 61 of the CTU row above comes from the line buffer.
      if (lbuf_read) begin
        for (int c = 0; c < 6; c++)
          window_chroma[comp][1][c] = lbuf_chroma[comp][1 + c][29:20];
        if (from_store)
          window_chroma[comp][1][0] = corner_chroma[comp];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++)
      top_sign[j] = lbuf_luma[j][41:40];
    for (int comp = 0; comp < 2; comp++)
      for (int j = 0; j < 4; j++)
        top_sign_chroma[comp][j] = lbuf_chroma[comp][2 + j][31:30];
  end

  assign left_sign = left_sign_store;
  assign top_signs_on = lbuf_read;
  assign left_signs_on = from_store;
  assign below_row_chroma = lbuf_write;
  assign hand_ux = ux;
  assign hand_uy = uy;
  assign hand_flush_right = flush_right;
  assign hand_flush_bottom = flush_bottom;
  assign hand_last = last;
  assign hand_own = own;
  assign hand_below = below;
  assign hand_prev_own_y = prev_own_y;

  // LINE-BUFFER ENTRIES
  // Signs are taken one cycle before the writes, off the paths into the write registers.
  logic [7:0][1:0] luma_entry_sign;
  logic [1:0][3:0][1:0] chroma_entry_sign;
  logic sign_clk;                                  // also the column-store signs

  clock_gate u_sign_gate (
    .clk(clk),
    .en(at_signs),
    .test_en(scan_en),
    .gclk(sign_clk)
  );

  always_ff @(posedge sign_clk) begin
    for (int j = 0; j < 8; j++) begin
      logic [3:0] direction;
      direction = j == 0 && from_store ? prev_below_direction : below_direction[0];
      // Column 123 of the previous CTU: its upper-left neighbour was only seen there.
      if (j == 0 && from_store && (direction[1] || direction[2]))
        luma_entry_sign[j] <= carry_sign;
      else
        luma_entry_sign[j] <= upper_sign(direction, window[9][j + 1], window[8][j], window[8][j + 1],
                                         window[8][j + 2]);
    end
    for (int comp = 0; comp < 2; comp++)
      for (int j = 0; j < 4; j++)
        chroma_entry_sign[comp][j] <= upper_sign(below_direction[1 + comp], window_chroma[comp][5][j + 1],
                                                 window_chroma[comp][4][j], window_chroma[comp][4][j + 1],
                                                 window_chroma[comp][4][j + 2]);
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      sample_t p2, p1, p0;
      if (j == 0) begin
        p2 = left_lower[0];
        p1 = left_lower[1];
        p0 = left_lower[2];
      end else begin
        p2 = vertical_out[5][j - 1];
        p1 = vertical_out[6][j - 1];
        p0 = vertical_out[7][j - 1];
      end
      lbuf_luma_entry[j] = {luma_entry_sign[j], window[9][j + 1], p2, p1, p0};
    end

    for (int comp = 0; comp < 2; comp++) begin
      for (int j = 0; j < 4; j++) begin
        sample_t p1, p0;
        if (j < 2) begin
          p1 = left_lower_chroma[comp][0][j];
          p0 = left_lower_chroma[comp][1][j];
        end else begin
          p1 = vertical_out_chroma[comp][2][j - 2];
          p0 = vertical_out_chroma[comp][3][j - 2];
        end
        lbuf_chroma_entry[comp][j] = {chroma_entry_sign[comp][j], window_chroma[comp][5][j + 1], p1, p0};
      end
    end
  end

  // The last unit row of the previous CTU has written its line-buffer word again by the time the first
  // unit column of the next CTU reads it, so column 59 is kept from the first unit row.
  logic corner_load;
  logic corner_clk;
  logic carry_load;
  logic carry_clk;

  assign corner_load = hand && to_store && lbuf_read;
  assign carry_load = hand && to_store && lbuf_write;

  clock_gate u_corner_gate (
    .clk(clk),
    .en(corner_load),
    .test_en(scan_en),
    .gclk(corner_clk)
  );

  clock_gate u_carry_gate (
    .clk(clk),
    .en(carry_load),
    .test_en(scan_en),
    .gclk(carry_clk)
  );

  always_ff @(posedge corner_clk) begin
    for (int comp = 0; comp < 2; comp++)
      corner_chroma[comp] <= lbuf_chroma[comp][5][29:20];
  end

  always_ff @(posedge carry_clk) begin
    carry_sign <= upper_sign({1'b0, below_direction[0][2:0]},
                             window[9][9], window[8][8], window[8][9], window[8][9]);
    for (int comp = 0; comp < 2; comp++)
      for (int r = 0; r < 2; r++)
        carry_chroma[comp][r] <= vertical_out_chroma[comp][2 + r][3:2];
  end

  // COLUMN STORES
  logic [7:0][1:0] store_sign;             // column 123 against its left neighbour, per word
  logic [61:0] luma_word;
  logic [59:0] chroma_word;
  logic write_comp;
  logic [61:0] luma_store_data;
  logic [59:0] chroma_store_data;
  logic [5:0] overflow_load;                   // one per write_index
  logic [5:0] overflow_clk;

  assign csl_wdata = {2'b00, luma_store_data};
  assign csc_wdata = {4'b0000, chroma_store_data};

  always_ff @(posedge sign_clk) begin
    for (int i = 0; i < 8; i++)
      store_sign[i] <= ({2{own_direction[0]}} & sao_sign(window[1 + i][9], window[1 + i][8]))
                     | ({2{own_direction[2]}} & sao_sign(window[1 + i][9], window[i][8]))
                     | ({2{own_direction[3]}} & sao_sign(window[1 + i][9], window[2 + i][8]));
  end

  always_comb begin
    write_comp = write_index[2];
    luma_word = {store_sign[write_index], horizontal_out[write_index][7], vertical_out[write_index][7],
                 left_recon[write_index]};
    chroma_word = {horizontal_out_chroma[write_comp][write_index[1:0]][3:1],
                   left_recon_chroma[write_comp][write_index[1:0]]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      csl_ce <= 1'b0;
      csc_ce <= 1'b0;
    end else begin
      csl_ce <= !overflow && ((from_store && store_reading) || (to_store && store_writing));
      csc_ce <= !overflow && ((from_store && store_reading) || (to_store && store_writing));
    end
  end

  always_ff @(posedge clk) begin
    if (to_store && store_writing) begin
      csl_we <= 1'b1;
      csl_addr <= {ly[3:0], write_index};
      csc_we <= 1'b1;
      csc_addr <= {write_comp, ly[3:0], write_index[1:0]};
    end else begin
      csl_we <= 1'b0;
      csl_addr <= {ly[3:0], t[2:0]};
      csc_we <= 1'b0;
      csc_addr <= {t[2], ly[3:0], t[1:0]};
    end
    luma_store_data <= luma_word;
    chroma_store_data <= chroma_word;
  end

  // Overflow words
  // Write k of a bottom flush row loads luma word k for k < 4 and chroma word k mod 4 of component
  // k / 4 for k mod 4 < 2. Writes 6 and 7 load nothing.
  for (genvar k = 0; k < 6; k++) begin : g_overflow
    assign overflow_load[k] = active && to_store && overflow && store_writing && write_index == 3'(k);

    clock_gate u_overflow_gate (
      .clk(clk),
      .en(overflow_load[k]),
      .test_en(scan_en),
      .gclk(overflow_clk[k])
    );

    if (k < 4) begin : g_luma
      always_ff @(posedge overflow_clk[k]) begin
        luma_overflow[k] <= {luma_word[59:50], luma_word[61:60]};
      end
    end

    if (k % 4 < 2) begin : g_chroma
      always_ff @(posedge overflow_clk[k]) begin
        chroma_overflow[k / 4][k % 2] <= chroma_word[59:30];
      end
    end
  end

endmodule
