// Loads the line-buffer bank-mux patterns through the scan chains, captures and compares the unload.
module bankmux_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 12;
  localparam realtime PERIOD = 10ns;     // scan shift and capture clock
  localparam int MAX_PATTERNS = 256;
  localparam int MAX_FLOPS = 4096;

  // PORTS
  // Every functional input is held at 0 and rst_n stays inactive.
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

  // CHAINS
  // Flop names in order from scan_in, from the stitch report.
  int lengths [CHAINS];
  string names [CHAINS][];
  int shift_cycles;

  task automatic read_chains();
    string path;
    string word;
    int file;
    int index;
    int length;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    foreach (lengths[i])
      lengths[i] = 0;
    while ($fscanf(file, "%s %d %d", word, index, length) == 3) begin
      if (word != "chain" || index < 0 || index >= CHAINS || length <= 0 || length > MAX_FLOPS)
        $fatal(1, "bad chain line in %s: %s %0d %0d", path, word, index, length);
      lengths[index] = length;
      names[index] = new[length];
      for (int position = 0; position < length; position++)
        if ($fscanf(file, "%s", names[index][position]) != 1)
          $fatal(1, "chain %0d in %s ends early", index, path);
    end
    $fclose(file);
    shift_cycles = 0;
    foreach (lengths[i]) begin
      if (lengths[i] == 0)
        $fatal(1, "chain %0d missing from %s", i, path);
      if (lengths[i] > shift_cycles)
        shift_cycles = lengths[i];
    end
  endtask

  // PATTERN LIST
  // One "file captures compared" line a pattern. Each file has a "load expect mask" line per shift
  // cycle, one bit a chain.
  string folder;
  string files [MAX_PATTERNS];
  int captures [MAX_PATTERNS];
  int wanted [MAX_PATTERNS];
  int patterns;

  task automatic read_list();
    string path;
    int file;
    if (!$value$plusargs("patterns=%s", folder))
      $fatal(1, "no +patterns=FOLDER");
    path = {folder, "/patterns.txt"};
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    patterns = 0;
    while (patterns < MAX_PATTERNS
           && $fscanf(file, "%s %d %d", files[patterns], captures[patterns], wanted[patterns]) == 3) begin
      if (captures[patterns] < 1)
        $fatal(1, "%s has no capture clock", files[patterns]);
      patterns++;
    end
    $fclose(file);
    if (patterns == 0)
      $fatal(1, "no patterns in %s", path);
  endtask

  logic [CHAINS-1:0] current [];
  logic [CHAINS-1:0] previous [];

  task automatic read_pattern(int number);
    current = new[3 * shift_cycles];
    foreach (current[i])
      current[i] = 'x;
    $readmemh({folder, "/", files[number]}, current);
    foreach (current[i])
      if ($isunknown(current[i]))
        $fatal(1, "%s has fewer than %0d lines", files[number], shift_cycles);
  endtask

  // SHIFT AND COMPARE
  // Each step samples scan_out at the falling edge, compares the unload of the pattern before and
  // drives the next load bit ahead of the rising edge.
  int errors;
  int compared;
  int counted [MAX_PATTERNS];
  int dump;                              // +dump=FILE keeps every unloaded vector, masked or not

  task automatic shift(int number);
    logic [CHAINS-1:0] expected;
    logic [CHAINS-1:0] mask;
    int position;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      if (number > 0 && dump != 0)
        $fdisplay(dump, "%0d %0d %b", number - 1, cycle, scan_out);
      if (number > 0) begin
        expected = previous[3 * cycle + 1];
        mask = previous[3 * cycle + 2];
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (!mask[chain])
            continue;
          counted[number - 1]++;
          compared++;
          if (scan_out[chain] !== expected[chain]) begin
            errors++;
            position = lengths[chain] - 1 - cycle;
            $display("MISMATCH pattern %0d %s chain %0d position %0d %s: scan_out %b, expected %b",
                     number - 1, files[number - 1], chain, position, names[chain][position],
                     scan_out[chain], expected[chain]);
          end
        end
      end
      scan_in = number < patterns ? current[3 * cycle] : '0;
      @(negedge clk);
    end
  endtask

  initial begin
    string path;
    dump = 0;
    if ($value$plusargs("dump=%s", path))
      dump = $fopen(path, "w");
    read_chains();
    read_list();
    errors = 0;
    compared = 0;
    foreach (counted[i])
      counted[i] = 0;

    @(negedge clk);
    for (int number = 0; number <= patterns; number++) begin
      if (number < patterns)
        read_pattern(number);
      shift(number);
      previous = current;
      if (number == patterns)
        break;

      // CAPTURE
      scan_en = 1'b0;
      repeat (captures[number])
        @(negedge clk);
      scan_en = 1'b1;
    end

    for (int number = 0; number < patterns; number++)
      if (counted[number] != wanted[number]) begin
        errors++;
        $display("MISMATCH pattern %0d %s: %0d bits compared, %0d listed", number, files[number],
                 counted[number], wanted[number]);
      end

    if (dump != 0)
      $fclose(dump);
    $display("chains: %0d, %0d shift cycles a pattern", CHAINS, shift_cycles);
    $display("scan_en: %0d changes, %0d protocol violations", protocol.changes, protocol.violations);
    if (errors == 0 && compared > 0 && protocol.violations == 0 && protocol.changes == 2 * patterns) begin
      $display("SCAN BANKMUX PASS: %0d patterns, %0d bits compared", patterns, compared);
    end else begin
      $error("scan bank-mux test failed");
      $display("SCAN BANKMUX FAIL: %0d mismatches, %0d bits compared, %0d protocol violations", errors, compared,
               protocol.violations);
    end
    $finish;
  end

endmodule
