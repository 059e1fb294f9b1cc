module tb_input;

  localparam int DEPTH = 16;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         hold = 1'b1;
  logic         bist_hold = 1'b0;
  logic         first_taken = 1'b0;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [159:0] rec_data = '0;
  logic         smp_valid;
  logic         smp_ready = 1'b0;
  logic [159:0] smp_data;

  ilf_input dut (.*);

  always #5 clk = ~clk;

  // MODEL AND CHECKS
  int           errors = 0;
  int           cycle = 0;
  int           taken_count = 0;
  logic [159:0] expected [$];
  bit           keep = 1'b0;
  bit           header_now = 1'b0;
  bit           rec_took;
  bit           smp_took;
  bit           hold_before = 1'b1;
  bit           busy_before = 1'b0;

  always @(posedge clk) begin
    cycle++;
    rec_took = rec_valid && rec_ready;
    smp_took = smp_valid && smp_ready;

    if (rec_ready && (hold_before || busy_before)) begin
      $display("ERROR cycle %0d: rec_ready high after hold or bist_hold", cycle);
      errors++;
    end
    hold_before = hold;
    busy_before = bist_hold;

    if (rec_took)
      taken_count++;

    if (smp_took) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: sample beat that should have been dropped", cycle);
        errors++;
      end else begin
        if (smp_data != expected[0]) begin
          $display("ERROR cycle %0d: sample beat %h, expected %h", cycle, smp_data[31:0], expected[0][31:0]);
          errors++;
        end
        void'(expected.pop_front());
      end
    end

    if (rec_took && keep && !rst)
      expected.push_back(rec_data);

    if (header_now)
      keep = 1'b1;

    if (rst) begin
      expected.delete();
      keep = 1'b0;
    end
  end

  // STIMULUS
  int valid_percent = 70;
  int ready_percent = 70;
  int sequence_number = 0;

  function automatic logic [159:0] new_beat();
    logic [159:0] beat;
    for (int i = 0; i < 5; i++)
      beat[32*i +: 32] = $urandom;
    beat[31:0] = sequence_number;
    sequence_number++;
    return beat;
  endfunction

  task automatic step();
    @(posedge clk);
    #1;
    first_taken = header_now;
    header_now = 1'b0;
    if (!rec_valid || rec_took) begin
      rec_valid = ($urandom % 100) < valid_percent;
      if (rec_valid)
        rec_data = new_beat();
    end
    smp_ready = ($urandom % 100) < ready_percent;
  endtask

  task automatic run(int cycles);
    repeat (cycles)
      step();
  endtask

  task automatic reset_block();
    rst = 1'b1;
    hold = 1'b1;
    run(16);
    rst = 1'b0;
    run(3);
    hold = 1'b0;
  endtask

  task automatic take_header();
    header_now = 1'b1;
    step();
  endtask

  int start_count;
  int ready_cycles;

  initial begin
    if (!$value$plusargs("seed=%d", start_count))
      start_count = 1;
    void'($urandom(start_count));

    // Reset with traffic, then beats are dropped until the header
    reset_block();
    run(40);
    if (expected.size() != 0 || smp_valid) begin
      $display("ERROR: beats kept before the first-CTU header");
      errors++;
    end
    valid_percent = 100;
    take_header();
    run(400);

    // Random traffic with BIST windows
    for (int round = 0; round < 200; round++) begin
      valid_percent = $urandom % 101;
      ready_percent = $urandom % 101;
      if (round % 37 == 5)
        bist_hold = 1'b1;
      if (round % 37 == 7)
        bist_hold = 1'b0;
      run(50 + $urandom % 100);
    end
    bist_hold = 1'b0;

    // Drain, then fill with the core stopped
    valid_percent = 0;
    ready_percent = 100;
    run(40);
    valid_percent = 100;
    ready_percent = 0;
    run(100);
    if (expected.size() != DEPTH) begin
      $display("ERROR: buffer holds %0d beats when full, expected %0d", expected.size(), DEPTH);
      errors++;
    end

    // Full rate with the core always ready
    ready_percent = 100;
    run(40);
    ready_cycles = 0;
    for (int i = 0; i < 300; i++) begin
      step();
      if (rec_ready)
        ready_cycles++;
    end
    if (ready_cycles != 300) begin
      $display("ERROR: rec_ready low in %0d of 300 cycles at full rate", 300 - ready_cycles);
      errors++;
    end

    // Reset in mid-stream, then a header with beats on both sides
    valid_percent = 80;
    ready_percent = 50;
    run(30);
    reset_block();
    run(20);
    take_header();
    run(200);

    valid_percent = 0;
    ready_percent = 100;
    run(60);
    if (expected.size() != 0) begin
      $display("ERROR: %0d beats never left the buffer", expected.size());
      errors++;
    end

    $display("%0d beats taken, %0d cycles", taken_count, cycle);
    if (errors == 0)
      $display("PASS tb_input");
    else
      $display("FAIL tb_input: %0d errors", errors);
    $finish;
  end

endmodule
