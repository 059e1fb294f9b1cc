// Edge-parameter memory with its functional and BIST port mux.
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

  localparam int WIDTH = 64;
  localparam logic [WIDTH-1:0] STRIPES = {(WIDTH / 2){2'b10}};

  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic [WIDTH-1:0] read_word;
  logic [WIDTH-1:0] pattern;
  logic             check;
  logic             expect_pol;
  logic             expect_bg;
  logic             expect_odd;
  logic [WIDTH-1:0] expected;

  // PORT MUX
  assign pattern = {WIDTH{bist_pol}} ^ ({WIDTH{bist_bg}} & (STRIPES ^ {WIDTH{bist_addr[0]}}));

  assign macro_ce = bist_sel ? bist_ce : ce;
  assign macro_we = (bist_sel ? bist_we : we) & ~scan_en;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? pattern : wdata;

  fakeram_256x64 u_macro (
    .rd_out  (read_word),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  assign rdata = read_word;

  // READ CHECK
  always_ff @(posedge clk) begin
    check <= bist_sel & bist_ce & ~bist_we;
    expect_pol <= bist_pol;
    expect_bg <= bist_bg;
    expect_odd <= bist_addr[0];
  end

  assign expected = {WIDTH{expect_pol}} ^ ({WIDTH{expect_bg}} & (STRIPES ^ {WIDTH{expect_odd}}));

  always_ff @(posedge clk) begin
    if (bist_clr)
      bist_fail <= 1'b0;
    else if (check && read_word != expected)
      bist_fail <= 1'b1;
  end

endmodule
