module tb_bist;

  localparam int LINE_BUFFERS = 18;
  localparam int TEST_CYCLES = 5138;
  localparam int LEAD_CYCLES = 4;

  typedef struct packed {
    logic       we;
    logic       pol;
    logic       bg;
    logic [7:0] addr;
  } op_t;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        test_mode = 1'b0;
  logic        start = 1'b0;
  logic        busy;
  logic        done;
  logic        sel;
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic        bg;
  logic        pol;
  logic        clr;
  logic [20:0] fail_in;
  logic [20:0] fail;

  int errors = 0;
  int cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE UNDER TEST
  ilf_bist dut (
    .clk, .rst, .test_mode, .start, .busy, .done, .sel, .ce, .we, .addr, .bg, .pol, .clr,
    .fail_in, .fail
  );

  for (genvar m = 0; m < LINE_BUFFERS; m++) begin : g_line
    logic [127:0] rdata;
    sram_256x128 u_ram (
      .clk, .scan_en(1'b0), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata,
      .bist_sel(sel), .bist_ce(ce), .bist_we(we), .bist_addr(addr), .bist_bg(bg), .bist_pol(pol),
      .bist_clr(clr), .bist_fail(fail_in[m])
    );
  end

  logic [63:0] edge_rdata;
  sram_256x64 u_edge (
    .clk, .scan_en(1'b0), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(64'd0), .rdata(edge_rdata),
    .bist_sel(sel), .bist_ce(ce), .bist_we(we), .bist_addr(addr), .bist_bg(bg), .bist_pol(pol),
    .bist_clr(clr), .bist_fail(fail_in[18])
  );

  for (genvar m = 0; m < 2; m++) begin : g_column
    logic [63:0] rdata;
    sram_128x64 u_ram (
      .clk, .scan_en(1'b0), .ce(1'b0), .we(1'b0), .addr(7'd0), .wdata(64'd0), .rdata,
      .bist_sel(sel), .bist_ce(ce), .bist_we(we), .bist_addr(addr), .bist_bg(bg), .bist_pol(pol),
      .bist_clr(clr), .bist_fail(fail_in[19 + m])
    );
  end

  // REFERENCE MARCH
  op_t expected_ops[$];

  task automatic add_element(input logic down, input int reads, input int writes, input logic read_pol, input logic bg_value);
    for (int i = 0; i < 256; i++) begin
      int a;
      a = down ? 255 - i : i;
      if (reads != 0)
        expected_ops.push_back('{we: 1'b0, pol: read_pol, bg: bg_value, addr: 8'(a)});
      if (writes != 0)
        expected_ops.push_back('{we: 1'b1, pol: reads != 0 ? ~read_pol : 1'b0, bg: bg_value, addr: 8'(a)});
    end
  endtask

  initial begin
    for (int b = 0; b < 2; b++) begin
      add_element(1'b0, 0, 1, 1'b0, 1'(b));
      add_element(1'b0, 1, 1, 1'b0, 1'(b));
      add_element(1'b0, 1, 1, 1'b1, 1'(b));
      add_element(1'b1, 1, 1, 1'b0, 1'(b));
      add_element(1'b1, 1, 1, 1'b1, 1'(b));
      add_element(1'b0, 1, 0, 1'b0, 1'(b));
    end
  end

  // MONITOR
  int op_index;
  int start_cycle;
  int sel_cycle;
  int first_op_cycle;
  int done_cycle;
  int clr_cycles;
  int gated_edges = 0;
  logic fail_seen_busy;

  always @(posedge dut.gated_clk)
    gated_edges++;

  always @(negedge clk) begin
    if (!rst) begin
      if (sel && ce) begin
        if (op_index == 0)
          first_op_cycle = cycle;
        if (op_index >= expected_ops.size()) begin
          errors++;
          $display("ERROR cycle %0d: operation beyond the March", cycle);
        end else if ({we, pol, bg, addr} !== expected_ops[op_index]) begin
          errors++;
          if (errors < 10)
            $display("ERROR operation %0d: got we %b pol %b bg %b addr %0d, expected %p",
                     op_index, we, pol, bg, addr, expected_ops[op_index]);
        end
        op_index++;
      end
      if (ce && !sel) begin
        errors++;
        $display("ERROR cycle %0d: ce without sel", cycle);
      end
      if (clr)
        clr_cycles++;
      if (busy && fail != 0)
        fail_seen_busy = 1'b1;
    end
  end

  // ONE TEST RUN
  task automatic run_test(input logic [20:0] expect_fail, input string what);
    op_index = 0;
    clr_cycles = 0;
    sel_cycle = -1;
    done_cycle = -1;
    fail_seen_busy = 1'b0;

    @(negedge clk);
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;

    while (!done) begin
      if (sel && sel_cycle < 0)
        sel_cycle = cycle;
      if (cycle == start_cycle + 2 && fail != 0) begin
        errors++;
        $display("ERROR %s: fail not cleared by the start", what);
      end
      if (cycle > start_cycle + TEST_CYCLES + 10) begin
        errors++;
        $display("ERROR %s: no done", what);
        break;
      end
      if (!busy) begin
        errors++;
        $display("ERROR %s: busy low before done at cycle %0d", what, cycle);
        break;
      end
      @(negedge clk);
    end
    done_cycle = cycle;

    if (sel || busy) begin
      errors++;
      $display("ERROR %s: sel %b busy %b with done", what, sel, busy);
    end
    if (sel_cycle != start_cycle + 1) begin
      errors++;
      $display("ERROR %s: sel rose %0d cycles after start", what, sel_cycle - start_cycle);
    end
    if (first_op_cycle - sel_cycle != LEAD_CYCLES) begin
      errors++;
      $display("ERROR %s: first write %0d cycles after sel", what, first_op_cycle - sel_cycle);
    end
    if (done_cycle - start_cycle != TEST_CYCLES || dut.TEST_CYCLES != TEST_CYCLES) begin
      errors++;
      $display("ERROR %s: test took %0d cycles, localparam %0d", what, done_cycle - start_cycle, dut.TEST_CYCLES);
    end
    if (op_index != expected_ops.size()) begin
      errors++;
      $display("ERROR %s: %0d operations, expected %0d", what, op_index, expected_ops.size());
    end
    if (clr_cycles != 1) begin
      errors++;
      $display("ERROR %s: clr high for %0d cycles", what, clr_cycles);
    end
    if (fail !== expect_fail) begin
      errors++;
      $display("ERROR %s: fail %h, expected %h", what, fail, expect_fail);
    end
    if (expect_fail != 0 && !fail_seen_busy) begin
      errors++;
      $display("ERROR %s: failure not visible while busy", what);
    end
    $display("%s: %0d cycles from start to done, first write %0d cycles after sel, fail %h",
             what, done_cycle - start_cycle, first_op_cycle - sel_cycle, fail);
  endtask

  // TEST SEQUENCE
  initial begin
    int edges;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    if (busy || done || sel || fail != 0) begin
      errors++;
      $display("ERROR reset state: busy %b done %b sel %b fail %h", busy, done, sel, fail);
    end

    // gated clock stops while idle
    edges = gated_edges;
    repeat (20) @(negedge clk);
    if (gated_edges != edges) begin
      errors++;
      $display("ERROR gated clock ran %0d edges while idle", gated_edges - edges);
    end

    run_test('0, "clean run");

    // done and fail hold while idle
    repeat (30) @(negedge clk);
    if (!done || fail != 0 || busy) begin
      errors++;
      $display("ERROR idle after the test: done %b fail %h", done, fail);
    end

    // stuck-at-1 read bit in line buffer 4
    force g_line[4].u_ram.read_word[3] = 1'b1;
    run_test(21'h1 << 4, "stuck bit");
    release g_line[4].u_ram.read_word[3];

    repeat (5) @(negedge clk);
    if (fail !== 21'h1 << 4) begin
      errors++;
      $display("ERROR fail not held: %h", fail);
    end

    // stuck-at-0 data bit on a column store
    force g_column[1].u_ram.macro_wdata[60] = 1'b0;
    run_test(21'h1 << 20, "stuck write bit");
    release g_column[1].u_ram.macro_wdata[60];

    run_test('0, "clean rerun");

    // test mode opens the gate
    test_mode = 1'b1;
    edges = gated_edges;
    repeat (10) @(negedge clk);
    if (gated_edges - edges != 10) begin
      errors++;
      $display("ERROR test_mode gave %0d gated edges in 10 cycles", gated_edges - edges);
    end
    test_mode = 1'b0;

    if (errors == 0)
      $display("PASS tb_bist");
    else
      $fatal(1, "FAIL tb_bist: %0d errors", errors);
    $finish;
  end

endmodule
