module tb_top;

  import ilf_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [159:0] rec_data = '0;
  logic         side_valid = 1'b0;
  logic         side_ready;
  logic [95:0]  side_data = '0;
  logic         fsw_valid;
  logic         fsw_ready = 1'b0;
  logic [159:0] fsw_data;
  logic [27:0]  fsw_tag;
  logic         reg_req = 1'b0;
  logic         reg_wr = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  bigfork_ilf dut (.*);

  always #0.5 clk = ~clk;

  localparam int PICTURES = 3;
  localparam int WIDTHS [PICTURES] = '{16, 24, 8};
  localparam int HEIGHTS [PICTURES] = '{16, 8, 8};

  int errors = 0;
  int cycle = 0;

  // LINK MONITOR
  logic [159:0] expected [$];
  int           rec_taken = 0;
  int           side_taken = 0;
  int           records_taken = 0;     // unit records, including dropped ones
  int           pictures_done = 0;
  int           picture_beats = 0;
  bit           busy_before = 1'b0;
  bit           rec_took;
  bit           side_took;
  bit           fsw_took;
  bit           keep_samples = 1'b0;

  always @(posedge clk) begin
    cycle++;
    rec_took = rec_valid && rec_ready;
    side_took = side_valid && side_ready;
    fsw_took = fsw_valid && fsw_ready;

    if ((rec_ready || side_ready) && busy_before) begin
      $display("ERROR cycle %0d: input link ready during BIST", cycle);
      errors++;
    end
    busy_before = dut.bist_busy;

    if (rec_took) begin
      rec_taken++;
      if (keep_samples)
        expected.push_back(rec_data);
    end
    if (side_took) begin
      side_taken++;
      if (side_data[95:94] == SIDE_RECORD)
        records_taken++;
      if (side_data[95:94] == SIDE_HEADER && side_data[93])
        keep_samples = 1'b1;
    end

    if (fsw_took) begin
      picture_beats++;
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: output beat without a sample beat", cycle);
        errors++;
      end else begin
        if (fsw_data != expected[0]) begin
          $display("ERROR cycle %0d: output %h, expected %h", cycle, fsw_data[31:0], expected[0][31:0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      if (dut.u_output.fsw_last) begin
        if (picture_beats != 6 * WIDTHS[pictures_done] * HEIGHTS[pictures_done] / 64) begin
          $display("ERROR cycle %0d: picture %0d ended after %0d beats", cycle, pictures_done, picture_beats);
          errors++;
        end
        pictures_done++;
        picture_beats = 0;
      end
    end
  end

  // REGISTER PORT
  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    @(posedge clk);
    #0.1;
    reg_req = 1'b1;
    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge clk);
      #0.1;
    end while (!reg_ack);
    value = reg_rdata;
    reg_req = 1'b0;
  endtask

  task automatic write_reg(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_reg(input logic [9:0] address, output logic [31:0] value);
    access(1'b0, address, '0, value);
  endtask

  // ENGINE
  // Both links follow the link rules: a beat of unit n waits until the other
  // link has taken every beat up to unit n - 2.
  int  side_units = 0;        // units whose side beats are all taken
  int  sample_units = 0;      // units whose sample beats are all taken
  int  headers_taken = 0;
  bit  size_ready [PICTURES];
  int  ready_percent = 60;

  task automatic send_side(input logic [95:0] beat, input int unit);
    while (sample_units < unit - 1) begin
      @(posedge clk);
      #0.1;
    end
    side_valid = 1'b1;
    side_data = beat;
    do begin
      @(posedge clk);
      #0.1;
    end while (!side_took);
    side_valid = 1'b0;
  endtask

  task automatic send_sample(input logic [159:0] beat, input int unit);
    while (side_units < unit - 1) begin
      @(posedge clk);
      #0.1;
    end
    rec_valid = 1'b1;
    rec_data = beat;
    do begin
      @(posedge clk);
      #0.1;
    end while (!rec_took);
    rec_valid = 1'b0;
  endtask

  task automatic side_engine();
    int          unit;
    logic [95:0] beat;
    unit = 0;
    for (int p = 0; p < PICTURES; p++) begin
      while (!size_ready[p] || sample_units < unit) begin
        @(posedge clk);
        #0.1;
      end
      beat = {$urandom, $urandom, $urandom};
      beat[95:93] = 3'b111;
      send_side(beat, unit);
      headers_taken++;
      beat[95:93] = 3'b100;
      send_side(beat, unit);
      if (p == 1) begin
        beat[95:94] = SIDE_UNUSED;
        send_side(beat, unit);
      end
      for (int u = 0; u < WIDTHS[p] * HEIGHTS[p] / 64; u++) begin
        beat = {$urandom, $urandom, $urandom};
        beat[95:94] = SIDE_RECORD;
        send_side(beat, unit);
        unit++;
        side_units = unit;
      end
    end
  endtask

  task automatic sample_engine();
    int unit;
    unit = 0;
    for (int p = 0; p < PICTURES; p++) begin
      while (headers_taken <= p) begin
        @(posedge clk);
        #0.1;
      end
      for (int u = 0; u < WIDTHS[p] * HEIGHTS[p] / 64; u++) begin
        for (int b = 0; b < 6; b++)
          send_sample({$urandom, $urandom, $urandom, $urandom, $urandom}, unit);
        unit++;
        sample_units = unit;
      end
    end
  endtask

  always @(posedge clk) begin
    #0.1;
    fsw_ready = ($urandom % 100) < ready_percent;
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("ERROR: timeout, %0d sample units, %0d side units, %0d headers, %0d pictures done",
             sample_units, side_units, headers_taken, pictures_done);
    $display("  rec_ready %b input count %0d, side count %0d, beats_left %0d units_left %0d out_idle %b fsw_valid %b",
             rec_ready, dut.u_input.u_fifo.count, dut.u_side.u_fifo.count, dut.u_window.beats_left,
             dut.u_window.units_left, dut.out_idle, fsw_valid);
    $display("FAIL tb_top: timeout");
    $finish;
  end

  // SEQUENCE
  logic [31:0] value;
  int          limit;
  int          seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Reset with the outputs held
    repeat (20) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    for (int i = 0; i < 5; i++) begin
      @(posedge clk);
      if (rec_ready || side_ready || fsw_valid || reg_ack) begin
        $display("ERROR: output high %0d cycles after reset", i);
        errors++;
      end
    end

    read_reg(10'h000, value);
    if (value != 32'h4246_4931) begin
      $display("ERROR: ID %h", value);
      errors++;
    end

    // Leftovers of an earlier picture are dropped
    for (int b = 0; b < 5; b++)
      send_sample({5{$urandom}}, 0);
    send_side({2'b00, 94'd5}, 0);
    send_side({2'b10, 94'd7}, 0);

    write_reg(10'h001, {3'd0, 13'(HEIGHTS[0]), 3'd0, 13'(WIDTHS[0])});
    size_ready[0] = 1'b1;

    fork
      side_engine();
      sample_engine();
      begin
        for (int p = 1; p < PICTURES; p++) begin
          while (headers_taken < p)
            @(posedge clk);
          repeat (4) @(posedge clk);
          write_reg(10'h001, {3'd0, 13'(HEIGHTS[p]), 3'd0, 13'(WIDTHS[p])});
          if (p == 1) begin
            write_reg(10'h005, 32'd1);
            read_reg(10'h004, value);
            if (!value[1] || !value[4] || value[8]) begin
              $display("ERROR: STATUS %h after a start during a picture", value);
              errors++;
            end
          end
          size_ready[p] = 1'b1;
        end
      end
    join

    limit = 0;
    while (pictures_done < PICTURES && limit < 20000) begin
      @(posedge clk);
      limit++;
    end
    if (pictures_done != PICTURES || expected.size() != 0) begin
      $display("ERROR: %0d pictures done, %0d beats left", pictures_done, expected.size());
      errors++;
    end

    read_reg(10'h004, value);
    if (value[4] || !value[2]) begin
      $display("ERROR: STATUS %h after the last picture", value);
      errors++;
    end
    read_reg(10'h010, value);
    if (value != 32'(records_taken - 1)) begin
      $display("ERROR: UNITS %0d, expected %0d", value, records_taken - 1);
      errors++;
    end

    // BIST with the links idle
    write_reg(10'h005, 32'd1);
    read_reg(10'h004, value);
    if (!value[8]) begin
      $display("ERROR: STATUS %h after a BIST start", value);
      errors++;
    end
    rec_valid = 1'b1;
    side_valid = 1'b1;
    side_data = {2'b00, 94'd0};
    limit = 0;
    do begin
      read_reg(10'h004, value);
      limit++;
    end while (!value[9] && limit < 2000);
    rec_valid = 1'b0;
    side_valid = 1'b0;
    read_reg(10'h006, value);
    if (value != 32'd0 || limit >= 2000) begin
      $display("ERROR: BIST_FAIL %h after %0d polls", value, limit);
      errors++;
    end

    $display("%0d sample beats, %0d side beats, %0d pictures, %0d cycles",
             rec_taken, side_taken, pictures_done, cycle);
    if (errors == 0)
      $display("PASS tb_top");
    else
      $display("FAIL tb_top: %0d errors", errors);
    $finish;
  end

endmodule
