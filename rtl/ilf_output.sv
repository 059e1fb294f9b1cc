// Output beat buffer, output link registers and picture bookkeeping.
module ilf_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         out_valid,
  output logic         out_ready,
  input  logic [27:0]  out_tag,
  input  logic [159:0] out_data,
  input  logic         out_last,      // last beat of a picture

  output logic         fsw_valid,
  input  logic         fsw_ready,
  output logic [159:0] fsw_data,
  output logic [27:0]  fsw_tag,

  input  logic         first_taken,
  input  logic         pic_start,
  output logic         picture_active,
  output logic         out_idle,
  output logic         stall_out
);

  localparam int BEAT_BITS = 1 + 28 + 160;
  localparam int PICTURE_BITS = 4;

  // BEAT BUFFER
  logic [BEAT_BITS-1:0] beat;
  logic                 buffered;
  logic                 push;
  logic                 pop;
  logic                 load;

  assign push = out_valid & out_ready;

  ilf_fifo #(
    .WIDTH            (BEAT_BITS),
    .DEPTH            (8),
    .REGISTERED_READY (1'b0)
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .ready     (out_ready),
    .push      (push),
    .push_data ({out_last, out_tag, out_data}),
    .valid     (buffered),
    .pop       (pop),
    .pop_data  (beat),
    .write_ptr (),
    .read_ptr  ()
  );

  // OUTPUT REGISTERS
  // fsw_ready is used unregistered as the load enable, so the beat on the link
  // is replaced in exactly the cycle it is taken. It also reaches the beat gate's
  // enable, whose budget is the port's input delay margin less the gate setup.
  logic fsw_last;
  logic beat_clk;

  assign load = ~fsw_valid | fsw_ready;
  assign pop = load & buffered & ~hold;

  always_ff @(posedge clk) begin
    if (rst || hold)
      fsw_valid <= 1'b0;
    else if (load)
      fsw_valid <= buffered & ~hold;
  end

  clock_gate u_beat_gate (
    .clk     (clk),
    .en      (pop),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    {fsw_last, fsw_tag, fsw_data} <= beat;
  end

  assign stall_out = fsw_valid & ~fsw_ready;

  // PICTURE BOOKKEEPING
  logic                    picture_done;
  logic [PICTURE_BITS-1:0] pictures_open;     // header taken, last beat not yet taken
  logic [PICTURE_BITS-1:0] pictures_started;  // started in the core, last beat not yet taken

  assign picture_done = fsw_valid & fsw_ready & fsw_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pictures_open <= '0;
      pictures_started <= '0;
    end else begin
      pictures_open <= pictures_open + PICTURE_BITS'(first_taken) - PICTURE_BITS'(picture_done);
      pictures_started <= pictures_started + PICTURE_BITS'(pic_start) - PICTURE_BITS'(picture_done);
    end
  end

  assign picture_active = pictures_open != '0;
  assign out_idle = pictures_started == '0;

endmodule
