// Edge-parameter memory with its BIST collar.
module sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,   // blocks writes in scan test
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_bg,   // 0 solid, 1 checkerboard
  input  logic         bist_pol,
  input  logic         bist_clr,
  output logic         bist_fail
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] read_word;

  sram_collar #(
    .WIDTH     (64),
    .ADDR_BITS (8)
  ) u_collar (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_bg     (bist_bg),
    .bist_pol    (bist_pol),
    .bist_clr    (bist_clr),
    .bist_fail   (bist_fail),
    .macro_ce    (macro_ce),
    .macro_we    (macro_we),
    .macro_addr  (macro_addr),
    .macro_wdata (macro_wdata),
    .read_word   (read_word)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_word),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  assign rdata = read_word;

endmodule
