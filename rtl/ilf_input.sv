// Sample link port registers, start-up drop and sample buffer.
module ilf_input (
  input  logic         clk,
  input  logic         rst,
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

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = $clog2(DEPTH);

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
  logic [159:0]            buffer [DEPTH];
  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;
  logic [POINTER_BITS:0]   count;
  logic                    pop;

  assign smp_valid = count != '0;
  assign smp_data = buffer[read_ptr];
  assign pop = smp_valid & smp_ready;

  always_ff @(posedge clk) begin
    if (push)
      buffer[write_ptr] <= data_port;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // READY
  // A beat taken now is seen only next cycle, so every cycle with ready high
  // claims a slot. The pop is left out to keep the core off this path.
  logic [POINTER_BITS+1:0] claimed;

  assign claimed = (POINTER_BITS+2)'(count) + (POINTER_BITS+2)'(push) + (POINTER_BITS+2)'(rec_ready);

  always_ff @(posedge clk) begin
    if (rst)
      rec_ready <= 1'b0;
    else
      rec_ready <= ~hold & ~bist_hold & (claimed < (POINTER_BITS+2)'(DEPTH));
  end

endmodule
