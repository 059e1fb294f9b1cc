// Simulation model of fakeram7_128x64 in which a write replaces the stored word, with the faults of the BIST runs.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  sram_behavior #(
    .WIDTH (64),
    .WORDS (128)
  ) u_memory (
    .clk   (clk),
    .ce    (ce_in),
    .we    (we_in),
    .addr  (addr_in),
    .wdata (wd_in),
    .rdata (rd_out)
  );

endmodule
