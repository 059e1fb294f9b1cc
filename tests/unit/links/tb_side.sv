module tb_side;

  import ilf_pkg::*;

  localparam int DEPTH = 8;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        hold = 1'b1;
  logic        bist_hold = 1'b0;
  logic        side_valid = 1'b0;
  logic        side_ready;
  logic [95:0] side_data = '0;
  logic [12:0] pic_width;
  logic [12:0] pic_height;
  logic        bit8;
  logic [4:0]  alpha_offset;
  logic [4:0]  beta_offset;
  logic [5:0]  cb_delta;
  logic [5:0]  cr_delta;
  logic        first_taken;
  logic        side_err;
  logic        beat_valid;
  logic        beat_ready = 1'b0;
  logic [1:0]  beat_kind;
  logic [93:0] beat_payload;
  pic_cfg_t    beat_cfg;

  ilf_side dut (.*);

  always #5 clk = ~clk;

  // SETTINGS REGISTER MODEL
  pic_cfg_t staged;
  pic_cfg_t active;

  assign pic_width = active.width;
  assign pic_height = active.height;
  assign bit8 = active.bit8;
  assign alpha_offset = active.alpha_offset;
  assign beta_offset = active.beta_offset;
  assign cb_delta = active.cb_delta;
  assign cr_delta = active.cr_delta;

  always @(posedge clk) begin
    if (rst)
      active <= '0;
    else if (first_taken)
      active <= staged;
  end

  // MODEL AND CHECKS
  typedef struct {
    logic [95:0] data;
    int          number;
  } entry_t;

  int          errors = 0;
  int          cycle = 0;
  int          kept_count = 0;
  int          first_count = 0;
  int          error_count = 0;
  entry_t      expected [$];
  pic_cfg_t    settings [int];
  bit          armed = 1'b0;
  bit          first_due = 1'b0;
  bit          error_due = 1'b0;
  int          first_number = 0;
  bit          side_took;
  bit          beat_took;
  bit          hold_before = 1'b1;
  bit          busy_before = 1'b0;
  int          beat_number = 0;
  logic [1:0]  kind;
  bit          first;

  always @(posedge clk) begin
    cycle++;
    side_took = side_valid && side_ready;
    beat_took = beat_valid && beat_ready;

    if (side_ready && (hold_before || busy_before)) begin
      $display("ERROR cycle %0d: side_ready high after hold or bist_hold", cycle);
      errors++;
    end
    hold_before = hold;
    busy_before = bist_hold;

    if (first_taken !== first_due || side_err !== error_due) begin
      $display("ERROR cycle %0d: first_taken %b side_err %b, expected %b %b", cycle,
               first_taken, side_err, first_due, error_due);
      errors++;
    end
    if (first_due) begin
      settings[first_number] = staged;
      first_count++;
    end
    if (error_due)
      error_count++;

    if (beat_took) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: beat that should have been dropped", cycle);
        errors++;
      end else begin
        if ({beat_kind, beat_payload} != expected[0].data) begin
          $display("ERROR cycle %0d: beat %h, expected %h", cycle, {beat_kind, beat_payload},
                   expected[0].data);
          errors++;
        end
        if (beat_kind == SIDE_HEADER && beat_payload[93]) begin
          if (!settings.exists(expected[0].number)) begin
            $display("ERROR cycle %0d: first-CTU header left before its settings copy", cycle);
            errors++;
          end else if (beat_cfg != settings[expected[0].number]) begin
            $display("ERROR cycle %0d: settings %h, expected %h", cycle, beat_cfg,
                     settings[expected[0].number]);
            errors++;
          end
        end
        void'(expected.pop_front());
      end
    end

    first_due = 1'b0;
    error_due = 1'b0;
    if (side_took && !rst) begin
      kind = side_data[95:94];
      first = kind == SIDE_HEADER && side_data[93];
      first_due = first;
      error_due = kind == SIDE_UNUSED;
      if (first)
        armed = 1'b1;
      if (armed && kind != SIDE_UNUSED) begin
        expected.push_back('{data: side_data, number: beat_number});
        kept_count++;
      end
      if (first)
        first_number = beat_number;
      beat_number++;
    end

    if (rst) begin
      expected.delete();
      armed = 1'b0;
    end
  end

  // STIMULUS
  int valid_percent = 70;
  int ready_percent = 70;
  int first_percent = 5;
  int unused_percent = 3;

  function automatic logic [95:0] new_beat();
    logic [95:0] beat;
    int          pick;
    beat = {$urandom, $urandom, $urandom};
    pick = $urandom % 100;
    if (pick < first_percent) begin
      beat[95:94] = SIDE_HEADER;
      beat[93] = 1'b1;
    end else if (pick < first_percent + unused_percent) begin
      beat[95:94] = SIDE_UNUSED;
    end else if (beat[95:94] == SIDE_UNUSED || (beat[95:94] == SIDE_HEADER && beat[93])) begin
      beat[95:94] = SIDE_RECORD;
    end
    return beat;
  endfunction

  task automatic step();
    @(posedge clk);
    #1;
    if (!side_valid || side_took) begin
      side_valid = ($urandom % 100) < valid_percent;
      if (side_valid)
        side_data = new_beat();
    end
    beat_ready = ($urandom % 100) < ready_percent;
    staged = pic_cfg_t'({$urandom, $urandom});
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

  int seed;
  int ready_cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Beats before the first header are dropped
    first_percent = 0;
    reset_block();
    run(60);
    if (expected.size() != 0 || beat_valid) begin
      $display("ERROR: beats kept before the first-CTU header");
      errors++;
    end

    // Random traffic with BIST windows
    for (int round = 0; round < 300; round++) begin
      valid_percent = $urandom % 101;
      ready_percent = $urandom % 101;
      first_percent = round < 3 ? 20 : $urandom % 30;
      if (round % 41 == 9)
        bist_hold = 1'b1;
      if (round % 41 == 11)
        bist_hold = 1'b0;
      run(40 + $urandom % 80);
    end
    bist_hold = 1'b0;

    // Headers into an empty buffer with the core always ready
    valid_percent = 30;
    ready_percent = 100;
    first_percent = 50;
    run(500);

    // Drain, then fill with the core stopped
    valid_percent = 0;
    run(30);
    valid_percent = 100;
    ready_percent = 0;
    first_percent = 5;
    run(60);
    if (expected.size() != DEPTH) begin
      $display("ERROR: buffer holds %0d beats when full, expected %0d", expected.size(), DEPTH);
      errors++;
    end

    // Full rate with the core always ready
    ready_percent = 100;
    unused_percent = 0;
    run(30);
    ready_cycles = 0;
    for (int i = 0; i < 300; i++) begin
      step();
      if (side_ready)
        ready_cycles++;
    end
    if (ready_cycles != 300) begin
      $display("ERROR: side_ready low in %0d of 300 cycles at full rate", 300 - ready_cycles);
      errors++;
    end

    // Reset in mid-stream
    unused_percent = 3;
    ready_percent = 50;
    run(25);
    reset_block();
    first_percent = 10;
    run(300);

    valid_percent = 0;
    ready_percent = 100;
    run(40);
    if (expected.size() != 0) begin
      $display("ERROR: %0d beats never left the buffer", expected.size());
      errors++;
    end

    $display("%0d beats kept, %0d first-CTU headers, %0d unused beats, %0d cycles",
             kept_count, first_count, error_count, cycle);
    if (errors == 0)
      $display("PASS tb_side");
    else
      $display("FAIL tb_side: %0d errors", errors);
    $finish;
  end

endmodule
