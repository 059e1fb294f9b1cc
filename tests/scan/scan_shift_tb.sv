// Shifts a pseudo-random pattern through the twelve scan chains of the stitched netlist.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 12;
  localparam realtime PERIOD = 10ns;     // scan shift clock
  localparam int EXTRA_CYCLES = 16;
  localparam int MAX_ERRORS_SHOWN = 10;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire         rec_ready;
  wire         side_ready;
  wire         fsw_valid;
  wire [159:0] fsw_data;
  wire [27:0]  fsw_tag;
  wire         reg_ack;
  wire [31:0]  reg_rdata;

  bigfork_ilf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rec_valid  (1'b0),
    .rec_ready  (rec_ready),
    .rec_data   (160'd0),
    .side_valid (1'b0),
    .side_ready (side_ready),
    .side_data  (96'd0),
    .fsw_valid  (fsw_valid),
    .fsw_ready  (1'b0),
    .fsw_data   (fsw_data),
    .fsw_tag    (fsw_tag),
    .reg_req    (1'b0),
    .reg_wr     (1'b0),
    .reg_addr   (10'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  scan_protocol_check protocol (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // CHAIN LENGTHS
  // One "index length" pair a line, taken from the stitch report.
  int lengths [CHAINS];
  int longest;

  task automatic read_lengths();
    string path;
    int file;
    int index;
    int length;
    if (!$value$plusargs("lengths=%s", path))
      $fatal(1, "no +lengths=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    foreach (lengths[i])
      lengths[i] = 0;
    while ($fscanf(file, "%d %d", index, length) == 2) begin
      if (index < 0 || index >= CHAINS)
        $fatal(1, "chain %0d in %s is out of range", index, path);
      lengths[index] = length;
    end
    $fclose(file);
    longest = 0;
    foreach (lengths[i]) begin
      if (lengths[i] <= 0)
        $fatal(1, "chain %0d has no length in %s", i, path);
      if (lengths[i] > longest)
        longest = lengths[i];
    end
  endtask

  // SHIFT AND COMPARE
  // A bit driven before edge n leaves scan_out after edge n + length - 1, so it is sampled length
  // cycles later. Every stage feeds QN to the next SI, so a chain of odd length returns the bit inverted.
  logic [CHAINS-1:0] pattern [$];
  int seed;
  int errors;
  int checked [CHAINS];
  int lag_ps;                            // +scan_en_lag_ps=N moves the capture's scan_en changes late

  initial begin
    int cycles;
    logic expected;
    read_lengths();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    cycles = 2 * longest + EXTRA_CYCLES;
    errors = 0;
    foreach (checked[i])
      checked[i] = 0;
    if (!$value$plusargs("scan_en_lag_ps=%d", lag_ps))
      lag_ps = 0;

    // CAPTURE
    // One capture clock ahead of the shift, so that scan_en falls and rises as around a pattern's
    // capture. The shift below flushes whatever it loaded before any bit is compared.
    @(negedge clk);
    if (lag_ps > 0)
      #(lag_ps * 1ps);
    scan_en = 1'b0;
    @(negedge clk);
    if (lag_ps > 0)
      #(lag_ps * 1ps);
    scan_en = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < lengths[chain])
          continue;
        expected = pattern[cycle - lengths[chain]][chain] ^ lengths[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= MAX_ERRORS_SHOWN)
            $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end
      pattern.push_back(CHAINS'($urandom));
      scan_in = pattern[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %2d: %5d flops, %5d bits checked", chain, lengths[chain], checked[chain]);
    $display("scan_en: %0d changes, %0d protocol violations", protocol.changes, protocol.violations);
    if (errors == 0 && protocol.violations == 0 && protocol.changes == 2) begin
      $display("SCAN SHIFT PASS: %0d cycles, seed %0d", cycles, seed);
    end else begin
      $display("SCAN SHIFT FAIL: %0d bits wrong and %0d protocol violations", errors, protocol.violations);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
