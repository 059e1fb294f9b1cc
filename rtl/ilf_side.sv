// Side-information link port registers, beat sorting, settings copy and buffer.
module ilf_side
  import ilf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        bist_hold,

  input  logic        side_valid,
  output logic        side_ready,
  input  logic [95:0] side_data,

  input  logic [12:0] pic_width,      // active settings
  input  logic [12:0] pic_height,
  input  logic        bit8,
  input  logic [4:0]  alpha_offset,
  input  logic [4:0]  beta_offset,
  input  logic [5:0]  cb_delta,
  input  logic [5:0]  cr_delta,

  output logic        first_taken,    // also the settings load
  output logic        side_err,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [1:0]  beat_kind,
  output logic [93:0] beat_payload,
  output pic_cfg_t    beat_cfg
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // PORT REGISTERS
  logic        valid_port;
  logic        ready_port;
  logic [95:0] data_port;
  logic        taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_port <= 1'b0;
      ready_port <= 1'b0;
    end else begin
      valid_port <= side_valid;
      ready_port <= side_ready;
    end
  end

  always_ff @(posedge clk) begin
    data_port <= side_data;
  end

  assign taken = valid_port & ready_port;

  // BEAT SORTING
  logic [1:0] kind;
  logic       first;
  logic       unused;
  logic       armed;       // a first-CTU header has been taken since reset
  logic       push;

  assign kind = data_port[95:94];
  assign first = kind == SIDE_HEADER && data_port[93];
  assign unused = kind == SIDE_UNUSED;

  assign first_taken = taken & first;
  assign side_err = taken & unused;
  assign push = taken & ~unused & (armed | first);

  always_ff @(posedge clk) begin
    if (rst)
      armed <= 1'b0;
    else if (first_taken)
      armed <= 1'b1;
  end

  // BEAT BUFFER
  logic [95:0]             beat;
  logic                    buffered;
  logic                    pop;
  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;

  ilf_fifo #(
    .WIDTH            (96),
    .DEPTH            (DEPTH),
    .REGISTERED_READY (1'b1)
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .hold      (hold | bist_hold),
    .ready     (side_ready),
    .push      (push),
    .push_data (data_port),
    .valid     (buffered),
    .pop       (pop),
    .pop_data  (beat),
    .write_ptr (write_ptr),
    .read_ptr  (read_ptr)
  );

  // SETTINGS COPY
  // The active settings load at first_taken, so a first-CTU header gets its copy
  // one cycle after the beat is written. The entry is held back for that cycle.
  pic_cfg_t                settings [DEPTH];
  logic                    copy_pending;
  logic [POINTER_BITS-1:0] copy_slot;
  pic_cfg_t                active;

  assign active.width = pic_width;
  assign active.height = pic_height;
  assign active.bit8 = bit8;
  assign active.alpha_offset = alpha_offset;
  assign active.beta_offset = beta_offset;
  assign active.cb_delta = cb_delta;
  assign active.cr_delta = cr_delta;

  always_ff @(posedge clk) begin
    if (rst)
      copy_pending <= 1'b0;
    else
      copy_pending <= push & first;
  end

  always_ff @(posedge clk) begin
    copy_slot <= write_ptr;
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_settings
    logic     settings_load;
    logic     settings_clk;
    pic_cfg_t entry;

    assign settings_load = copy_pending && copy_slot == POINTER_BITS'(index);
    assign settings[index] = entry;

    clock_gate u_settings_gate (
      .clk     (clk),
      .en      (settings_load),
      .test_en (scan_en),
      .gclk    (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
      entry <= active;
    end
  end

  // CORE SIDE
  assign beat_valid = buffered && !(copy_pending && read_ptr == copy_slot);
  assign beat_kind = beat[95:94];
  assign beat_payload = beat[93:0];
  assign beat_cfg = settings[read_ptr];
  assign pop = beat_valid & beat_ready;

endmodule
