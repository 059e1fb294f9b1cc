// Reset input register, core reset copy and output hold.
module ilf_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst,    // active high, for the core
  output logic hold    // keeps the link and register outputs quiet
);

  localparam int HOLD_CYCLES = 4;

  logic       rst_n_port;
  logic [1:0] hold_count;

  // BOUNDARY REGISTER
  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
  end

  // CORE COPY
  always_ff @(posedge clk) begin
    rst <= ~rst_n_port;
  end

  // OUTPUT HOLD
  always_ff @(posedge clk) begin
    if (!rst_n_port) begin
      hold_count <= '0;
      hold <= 1'b1;
    end else begin
      if (hold_count != 2'(HOLD_CYCLES - 1))
        hold_count <= hold_count + 2'd1;
      hold <= hold_count != 2'(HOLD_CYCLES - 1);
    end
  end

endmodule
