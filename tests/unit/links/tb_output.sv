module tb_output;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         hold = 1'b1;
  logic         out_valid = 1'b0;
  logic         out_ready;
  logic [27:0]  out_tag = '0;
  logic [159:0] out_data = '0;
  logic         out_last = 1'b0;
  logic         fsw_valid;
  logic         fsw_ready = 1'b0;
  logic [159:0] fsw_data;
  logic [27:0]  fsw_tag;
  logic         first_taken = 1'b0;
  logic         pic_start = 1'b0;
  logic         picture_active;
  logic         out_idle;
  logic         stall_out;

  ilf_output dut (.*);

  always #5 clk = ~clk;

  // MODEL AND CHECKS
  typedef struct {
    logic [27:0]  tag;
    logic [159:0] data;
    logic         last;
  } beat_t;

  int           errors = 0;
  int           cycle = 0;
  int           beats_out = 0;
  int           stalls = 0;
  beat_t        expected [$];
  int           headers = 0;
  int           started = 0;
  int           done = 0;
  bit           out_took;
  bit           fsw_took;
  bit           hold_before = 1'b1;
  bit           waiting = 1'b0;
  logic [187:0] waiting_beat;

  always @(posedge clk) begin
    cycle++;
    out_took = out_valid && out_ready;
    fsw_took = fsw_valid && fsw_ready;

    if (fsw_valid && hold_before) begin
      $display("ERROR cycle %0d: fsw_valid high after hold", cycle);
      errors++;
    end
    hold_before = hold;

    if (waiting && (!fsw_valid || {fsw_tag, fsw_data} != waiting_beat)) begin
      $display("ERROR cycle %0d: beat changed or withdrawn before it was taken", cycle);
      errors++;
    end
    waiting = fsw_valid && !fsw_ready;
    waiting_beat = {fsw_tag, fsw_data};

    if (stall_out !== (fsw_valid && !fsw_ready)) begin
      $display("ERROR cycle %0d: stall_out %b", cycle, stall_out);
      errors++;
    end
    if (stall_out)
      stalls++;

    if (picture_active !== (headers != done) || out_idle !== (started == done)) begin
      $display("ERROR cycle %0d: picture_active %b out_idle %b, %0d headers %0d started %0d done",
               cycle, picture_active, out_idle, headers, started, done);
      errors++;
    end

    if (fsw_took) begin
      beats_out++;
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: beat on the link that was never sent", cycle);
        errors++;
      end else begin
        if (fsw_tag != expected[0].tag || fsw_data != expected[0].data) begin
          $display("ERROR cycle %0d: beat tag %h, expected %h", cycle, fsw_tag, expected[0].tag);
          errors++;
        end
        if (expected[0].last)
          done++;
        void'(expected.pop_front());
      end
    end

    if (out_took && !rst)
      expected.push_back('{tag: out_tag, data: out_data, last: out_last});

    if (first_taken)
      headers++;
    if (pic_start)
      started++;

    if (rst) begin
      expected.delete();
      headers = 0;
      started = 0;
      done = 0;
      waiting = 1'b0;
    end
  end

  // STIMULUS
  int valid_percent = 70;
  int ready_percent = 70;
  int header_percent = 2;
  int stall_cycles = 0;
  bit long_stalls = 1'b1;
  int picture_beats = 40;
  int beats_left = 0;
  int beat_number = 0;
  bit picture_open = 1'b0;

  // Pictures follow the core: a picture starts only when the previous one has
  // left and its header has been taken, and then sends beats_left beats.
  task automatic step();
    @(posedge clk);
    #1;
    first_taken = !rst && headers - done < 3 && ($urandom % 100) < header_percent;
    pic_start = 1'b0;
    if (!picture_open && !rst && out_idle && headers > started && !out_valid) begin
      pic_start = 1'b1;
      picture_open = 1'b1;
      beats_left = 1 + $urandom % picture_beats;
    end
    if (out_took || !out_valid) begin
      out_valid = picture_open && beats_left > 0 && ($urandom % 100) < valid_percent;
      if (out_valid) begin
        out_tag = 28'(beat_number);
        out_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
        out_last = beats_left == 1;
        beat_number++;
        beats_left--;
        if (beats_left == 0)
          picture_open = 1'b0;
      end
    end
    if (stall_cycles > 0) begin
      fsw_ready = 1'b0;
      stall_cycles--;
    end else begin
      fsw_ready = ($urandom % 100) < ready_percent;
      if (long_stalls && $urandom % 500 == 0)
        stall_cycles = $urandom % 200;
    end
  endtask

  task automatic run(int cycles);
    repeat (cycles)
      step();
  endtask

  task automatic reset_block();
    rst = 1'b1;
    hold = 1'b1;
    out_valid = 1'b0;
    picture_open = 1'b0;
    run(16);
    rst = 1'b0;
    run(3);
    hold = 1'b0;
  endtask

  int seed;
  int full_cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    reset_block();

    // Random traffic and output stalls
    for (int round = 0; round < 300; round++) begin
      valid_percent = $urandom % 101;
      ready_percent = $urandom % 101;
      header_percent = 1 + $urandom % 10;
      run(50 + $urandom % 100);
    end

    // Full rate in both directions
    valid_percent = 100;
    ready_percent = 100;
    header_percent = 50;
    long_stalls = 1'b0;
    picture_beats = 1000;
    run(300);
    full_cycles = 0;
    for (int i = 0; i < 400; i++) begin
      step();
      if (fsw_valid && fsw_ready)
        full_cycles++;
    end
    if (full_cycles < 360) begin
      $display("ERROR: %0d beats in 400 cycles at full rate", full_cycles);
      errors++;
    end

    // Reset with beats in flight
    ready_percent = 30;
    long_stalls = 1'b1;
    picture_beats = 40;
    run(50);
    reset_block();
    ready_percent = 70;
    run(2000);
    long_stalls = 1'b0;

    valid_percent = 0;
    ready_percent = 100;
    header_percent = 0;
    run(300);
    if (expected.size() != 0) begin
      $display("ERROR: %0d beats never left", expected.size());
      errors++;
    end

    $display("%0d beats, %0d pictures, %0d stall cycles, %0d cycles", beats_out, done, stalls, cycle);
    if (errors == 0)
      $display("PASS tb_output");
    else
      $display("FAIL tb_output: %0d errors", errors);
    $finish;
  end

endmodule
