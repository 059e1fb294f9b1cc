// Simulation model of fakeram_256x128 in which a write replaces the stored word, with the faults of the BIST runs.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  sram_behavior #(
    .WIDTH (128),
    .WORDS (256)
  ) u_memory (
    .clk   (clk),
    .ce    (ce_in),
    .we    (we_in),
    .addr  (addr_in),
    .wdata (wd_in),
    .rdata (rd_out)
  );

endmodule
