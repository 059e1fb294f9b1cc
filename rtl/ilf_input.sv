// Sample link port registers, start-up drop and sample buffer.
module ilf_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold,
  input  logic         bist_hold,
  input  logic         first_taken,   // side link, same stage as this port register

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [159:0] rec_data,

  output logic         smp_valid,
  input  logic         smp_ready,
  output logic [159:0] smp_data
);

  // PORT REGISTERS
  logic         valid_port;
  logic         ready_port;
  logic [159:0] data_port;
  logic         taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_port <= 1'b0;
      ready_port <= 1'b0;
    end else begin
      valid_port <= rec_valid;
      ready_port <= rec_ready;
    end
  end

  always_ff @(posedge clk) begin
    data_port <= rec_data;
  end

  assign taken = valid_port & ready_port;

  // START-UP DROP
  // A beat taken in the same cycle as the first-CTU header is still dropped,
  // because armed rises only after first_taken.
  logic armed;
  logic push;

  always_ff @(posedge clk) begin
    if (rst)
      armed <= 1'b0;
    else if (first_taken)
      armed <= 1'b1;
  end

  assign push = taken & armed;

  // SAMPLE BUFFER
  logic pop;

  assign pop = smp_valid & smp_ready;

  ilf_fifo #(
    .WIDTH            (160),
    .DEPTH            (16),
    .REGISTERED_READY (1'b1)
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .hold      (hold | bist_hold),
    .ready     (rec_ready),
    .push      (push),
    .push_data (data_port),
    .valid     (smp_valid),
    .pop       (pop),
    .pop_data  (smp_data),
    .write_ptr (),
    .read_ptr  ()
  );

endmodule
