// BIST port mux and read check beside one memory macro.
module sram_collar #(
  parameter int WIDTH = 128,
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 scan_en,   // blocks writes in scan test
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wdata,
  input  logic                 bist_sel,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_bg,   // 0 solid, 1 checkerboard
  input  logic                 bist_pol,
  input  logic                 bist_clr,
  output logic                 bist_fail,

  output logic                 macro_ce,
  output logic                 macro_we,
  output logic [ADDR_BITS-1:0] macro_addr,
  output logic [WIDTH-1:0]     macro_wdata,
  input  logic [WIDTH-1:0]     read_word
);

  localparam logic [WIDTH-1:0] STRIPES = {(WIDTH / 2){2'b10}};

  logic             bist_in_range;
  logic [WIDTH-1:0] pattern;
  logic             check;
  logic             expect_pol;
  logic             expect_bg;
  logic             expect_odd;
  logic [WIDTH-1:0] expected;

  // SWEEP RANGE
  // The BIST sweep covers 256 words, so a smaller macro drops the addresses above its top word.
  if (ADDR_BITS < 8) begin : g_part
    assign bist_in_range = ~|bist_addr[7:ADDR_BITS];
  end else begin : g_whole
    assign bist_in_range = 1'b1;
  end

  // PORT MUX
  assign pattern = {WIDTH{bist_pol}} ^ ({WIDTH{bist_bg}} & (STRIPES ^ {WIDTH{bist_addr[0]}}));

  assign macro_ce = bist_sel ? bist_ce & bist_in_range : ce;
  assign macro_we = (bist_sel ? bist_we : we) & ~scan_en;
  assign macro_addr = bist_sel ? bist_addr[ADDR_BITS-1:0] : addr;
  assign macro_wdata = bist_sel ? pattern : wdata;

  // READ CHECK
  always_ff @(posedge clk) begin
    check <= bist_sel & bist_ce & ~bist_we & bist_in_range;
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
