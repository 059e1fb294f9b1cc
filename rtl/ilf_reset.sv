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
  logic       hold_after;

  // BOUNDARY REGISTER
  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
  end

  // CORE COPY
  always_ff @(posedge clk) begin
    rst <= ~rst_n_port;
  end

  // OUTPUT HOLD
  // The hold is taken from the boundary register without a further stage, so the
  // port output registers clear in the same cycle as the core reset rises.
  always_ff @(posedge clk) begin
    if (!rst_n_port) begin
      hold_count <= '0;
      hold_after <= 1'b1;
    end else begin
      if (hold_count != 2'(HOLD_CYCLES - 1))
        hold_count <= hold_count + 2'd1;
      hold_after <= hold_count != 2'(HOLD_CYCLES - 1);
    end
  end

  assign hold = ~rst_n_port | hold_after;

endmodule
