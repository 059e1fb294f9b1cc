module tb_sram #(
  parameter int KIND = 0    // 0: sram_256x128, 1: sram_256x64, 2: sram_128x64
);

  localparam int WIDTH = KIND == 0 ? 128 : 64;
  localparam int DEPTH = KIND == 2 ? 128 : 256;
  localparam int MAX_WIDTH = 128;

  logic                 clk = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 ce = 1'b0;
  logic                 we = 1'b0;
  logic [7:0]           addr = '0;
  logic [MAX_WIDTH-1:0] wdata = '0;
  logic [MAX_WIDTH-1:0] rdata;
  logic                 bist_sel = 1'b0;
  logic                 bist_ce = 1'b0;
  logic                 bist_we = 1'b0;
  logic [7:0]           bist_addr = '0;
  logic                 bist_bg = 1'b0;
  logic                 bist_pol = 1'b0;
  logic                 bist_clr = 1'b0;
  logic                 bist_fail;

  int errors = 0;
  logic [WIDTH-1:0] shadow [DEPTH];

  always #5 clk = ~clk;

  // DEVICE UNDER TEST
  generate
    if (KIND == 0) begin : g_dut
      sram_256x128 dut (
        .clk, .scan_en, .ce, .we, .addr, .wdata, .rdata,
        .bist_sel, .bist_ce, .bist_we, .bist_addr, .bist_bg, .bist_pol, .bist_clr, .bist_fail
      );
    end else if (KIND == 1) begin : g_dut
      assign rdata[127:64] = '0;
      sram_256x64 dut (
        .clk, .scan_en, .ce, .we, .addr, .wdata(wdata[63:0]), .rdata(rdata[63:0]),
        .bist_sel, .bist_ce, .bist_we, .bist_addr, .bist_bg, .bist_pol, .bist_clr, .bist_fail
      );
    end else begin : g_dut
      assign rdata[127:64] = '0;
      sram_128x64 dut (
        .clk, .scan_en, .ce, .we, .addr(addr[6:0]), .wdata(wdata[63:0]), .rdata(rdata[63:0]),
        .bist_sel, .bist_ce, .bist_we, .bist_addr, .bist_bg, .bist_pol, .bist_clr, .bist_fail
      );
    end
  endgenerate

  // HELPERS
  function automatic logic [WIDTH-1:0] march_word(input logic pol, input logic bg, input int address);
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i++)
      word[i] = pol ^ (bg & (((i ^ address) & 1) == 1));
    return word;
  endfunction

  function automatic logic [WIDTH-1:0] random_word();
    logic [MAX_WIDTH-1:0] word;
    word = {$urandom(), $urandom(), $urandom(), $urandom()};
    return word[WIDTH-1:0];
  endfunction

  task automatic idle();
    ce = 1'b0;
    we = 1'b0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_clr = 1'b0;
  endtask

  task automatic write_word(input int address, input logic [WIDTH-1:0] word);
    @(negedge clk);
    idle();
    ce = 1'b1;
    we = 1'b1;
    addr = 8'(address);
    wdata = MAX_WIDTH'(word);
    @(negedge clk);
    idle();
  endtask

  task automatic read_check(input int address, input logic [WIDTH-1:0] word, input string what);
    @(negedge clk);
    idle();
    ce = 1'b1;
    addr = 8'(address);
    @(negedge clk);
    idle();
    if (rdata[WIDTH-1:0] !== word) begin
      errors++;
      $display("ERROR %s: address %0d read %h, expected %h", what, address, rdata[WIDTH-1:0], word);
    end
  endtask

  task automatic bist_op(input logic write, input int address, input logic pol, input logic bg);
    @(negedge clk);
    idle();
    bist_ce = 1'b1;
    bist_we = write;
    bist_addr = 8'(address);
    bist_pol = pol;
    bist_bg = bg;
  endtask

  task automatic expect_fail(input logic value, input string what);
    if (bist_fail !== value) begin
      errors++;
      $display("ERROR %s: bist_fail %b, expected %b", what, bist_fail, value);
    end
  endtask

  // TEST SEQUENCE
  initial begin
    logic [WIDTH-1:0] word;

    repeat (2) @(negedge clk);

    // functional writes replace the stored word
    for (int a = 0; a < DEPTH; a++) begin
      shadow[a] = random_word();
      write_word(a, shadow[a]);
    end
    for (int a = 0; a < DEPTH; a += 3) begin
      shadow[a] = ~shadow[a] & random_word();
      write_word(a, shadow[a]);
    end
    for (int a = 0; a < DEPTH; a++)
      read_check(a, shadow[a], "functional");

    // back-to-back reads and writes
    @(negedge clk);
    ce = 1'b1;
    we = 1'b1;
    addr = 8'd5;
    wdata = MAX_WIDTH'(shadow[7]);
    @(negedge clk);
    we = 1'b0;
    addr = 8'd5;
    @(negedge clk);
    idle();
    if (rdata[WIDTH-1:0] !== shadow[7]) begin
      errors++;
      $display("ERROR read after write: %h", rdata[WIDTH-1:0]);
    end
    shadow[5] = shadow[7];

    // scan_en blocks writes
    scan_en = 1'b1;
    write_word(9, ~shadow[9]);
    scan_en = 1'b0;
    read_check(9, shadow[9], "scan_en write");

    // BIST drives the macro and ignores the functional port
    @(negedge clk);
    bist_sel = 1'b1;
    bist_clr = 1'b1;
    @(negedge clk);
    bist_clr = 1'b0;
    for (int a = 0; a < 256; a++) begin
      bist_op(1'b1, a, a[1], 1'b1);
      ce = 1'b1;
      we = 1'b1;
      addr = 8'(a + 1);
      wdata = '0;
    end
    for (int a = 0; a < 256; a++)
      bist_op(1'b0, a, a[1], 1'b1);
    @(negedge clk);
    idle();
    @(negedge clk);
    expect_fail(1'b0, "matching reads");

    bist_sel = 1'b0;
    for (int a = 0; a < DEPTH; a++)
      read_check(a, march_word(a[1], 1'b1, a), "BIST pattern");

    // a wrong word sets the flag one cycle after the read data
    bist_sel = 1'b1;
    bist_op(1'b0, 2, 1'b0, 1'b1);
    @(negedge clk);
    idle();
    expect_fail(1'b0, "flag before the compare");
    @(negedge clk);
    expect_fail(1'b1, "mismatch");
    repeat (3) @(negedge clk);
    expect_fail(1'b1, "sticky");
    bist_clr = 1'b1;
    @(negedge clk);
    bist_clr = 1'b0;
    expect_fail(1'b0, "clear");

    // solid background, both polarities
    bist_op(1'b1, 17, 1'b1, 1'b0);
    bist_op(1'b0, 17, 1'b1, 1'b0);
    bist_op(1'b1, 18, 1'b0, 1'b0);
    bist_op(1'b0, 18, 1'b0, 1'b0);
    @(negedge clk);
    idle();
    @(negedge clk);
    expect_fail(1'b0, "solid background");

    // a write alone never sets the flag
    bist_op(1'b1, 18, 1'b1, 1'b1);
    @(negedge clk);
    idle();
    @(negedge clk);
    expect_fail(1'b0, "write with another pattern");

    // the upper BIST half is ignored by the 128-word macro
    if (DEPTH == 128) begin
      bist_op(1'b1, 128 + 20, 1'b1, 1'b0);
      bist_op(1'b0, 128 + 21, 1'b1, 1'b1);
      @(negedge clk);
      idle();
      @(negedge clk);
      expect_fail(1'b0, "upper half read");
      bist_sel = 1'b0;
      read_check(20, march_word(1'b0, 1'b1, 20), "upper half write");
      bist_sel = 1'b1;
    end

    bist_sel = 1'b0;
    repeat (2) @(negedge clk);

    if (errors == 0)
      $display("PASS tb_sram kind %0d", KIND);
    else
      $fatal(1, "FAIL tb_sram kind %0d: %0d errors", KIND, errors);
    $finish;
  end

endmodule
