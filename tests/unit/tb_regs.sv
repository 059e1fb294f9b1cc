module tb_regs;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst;
  logic        scan_en = 1'b0;
  logic        hold;

  logic        reg_req = 1'b0;
  logic        reg_wr = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        cfg_load = 1'b0;
  logic [12:0] pic_width;
  logic [12:0] pic_height;
  logic        bit8;
  logic [4:0]  alpha_offset;
  logic [4:0]  beta_offset;
  logic [5:0]  cb_delta;
  logic [5:0]  cr_delta;
  logic        picture_active = 1'b0;
  logic        side_err = 1'b0;
  logic        unit_taken = 1'b0;
  logic        stall_in = 1'b0;
  logic        stall_out = 1'b0;
  logic        stall_order = 1'b0;
  logic        bist_start;
  logic        bist_hold;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b0;
  logic [20:0] bist_fail = '0;

  int errors = 0;
  int cycle = 0;
  int acks = 0;
  int starts = 0;

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICES UNDER TEST
  ilf_reset u_reset (.clk, .rst_n, .rst, .hold);

  ilf_regs dut (
    .clk, .rst, .scan_en, .hold, .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .cfg_load, .pic_width, .pic_height, .bit8, .alpha_offset, .beta_offset, .cb_delta, .cr_delta,
    .picture_active, .side_err, .unit_taken, .stall_in, .stall_out, .stall_order,
    .bist_start, .bist_hold, .bist_busy, .bist_done, .bist_fail
  );

  always @(negedge clk) begin
    if (reg_ack)
      acks++;
    if (bist_start)
      starts++;
  end

  // HELPERS
  task automatic check(input logic [31:0] got, input logic [31:0] want, input string what);
    if (got !== want) begin
      errors++;
      $display("ERROR %s: got %h, expected %h", what, got, want);
    end
  endtask

  // Raises a request, checks that it is acknowledged once and exactly 3 cycles later.
  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] result, input int load_at = -1);
    int first;
    int acks_before;
    @(negedge clk);
    reg_req = 1'b1;
    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;
    first = cycle;
    acks_before = acks;
    forever begin
      @(negedge clk);
      cfg_load = cycle - first == load_at;
      if (reg_ack)
        break;
      if (cycle - first > 10) begin
        errors++;
        $display("ERROR no acknowledge for address %h", address);
        break;
      end
    end
    if (cycle - first != 3) begin
      errors++;
      $display("ERROR acknowledge %0d cycles after the request", cycle - first);
    end
    result = reg_rdata;
    reg_req = 1'b0;
    reg_wr = 1'b0;
    reg_addr = 10'h3ff;
    reg_wdata = 32'hdead_beef;
    @(negedge clk);
    cfg_load = 1'b0;
    if (reg_ack) begin
      errors++;
      $display("ERROR acknowledge longer than one cycle");
    end
    repeat (4) @(negedge clk);
    if (acks != acks_before + 1) begin
      errors++;
      $display("ERROR request for %h served %0d times", address, acks - acks_before);
    end
  endtask

  task automatic read_check(input logic [9:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    check(value, want, what);
  endtask

  task automatic write_reg(input logic [9:0] address, input logic [31:0] data, input int load_at = -1);
    logic [31:0] value;
    access(1'b1, address, data, value, load_at);
    check(value, '0, "read data after a write");
  endtask

  task automatic pulse(ref logic signal, input int count);
    repeat (count) begin
      @(negedge clk);
      signal = 1'b1;
    end
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic load_settings();
    @(negedge clk);
    cfg_load = 1'b1;
    @(negedge clk);
    cfg_load = 1'b0;
  endtask

  // TEST SEQUENCE
  initial begin
    int reset_end;
    int first_ack;
    int hold_cycles;

    // RESET AND PORT HOLD
    repeat (20) @(negedge clk);
    reg_req = 1'b1;
    reg_wr = 1'b0;
    reg_addr = 10'h000;
    rst_n = 1'b1;
    reset_end = cycle + 1;
    first_ack = -1;
    hold_cycles = 0;
    while (cycle < reset_end + 12) begin
      @(negedge clk);
      if (cycle == reset_end && !rst)
        $display("ERROR rst low in the first cycle after the reset");
      if (cycle == reset_end && !rst)
        errors++;
      if (cycle == reset_end + 1 && rst) begin
        errors++;
        $display("ERROR rst high in the second cycle after the reset");
      end
      if (hold)
        hold_cycles++;
      if (reg_ack && first_ack < 0) begin
        first_ack = cycle - reset_end + 1;
        check(reg_rdata, 32'h4246_4931, "ID after reset");
        reg_req = 1'b0;
      end
    end
    if (hold_cycles != 4) begin
      errors++;
      $display("ERROR hold high for %0d cycles after the reset", hold_cycles);
    end
    if (first_ack != 7) begin
      errors++;
      $display("ERROR first acknowledge in cycle %0d after the reset", first_ack);
    end
    $display("reset: rst low from cycle 2, hold low from cycle %0d, held request acknowledged in cycle %0d",
             hold_cycles + 1, first_ack);

    // RESET VALUES
    read_check(10'h000, 32'h4246_4931, "ID");
    read_check(10'h001, {3'd0, 13'd4320, 3'd0, 13'd7680}, "PIC_SIZE reset");
    read_check(10'h002, '0, "PIC_CFG reset");
    read_check(10'h003, '0, "PIC_CHROMA reset");
    read_check(10'h004, '0, "STATUS reset");
    read_check(10'h005, '0, "BIST_CTRL read");
    read_check(10'h006, '0, "BIST_FAIL reset");
    read_check(10'h010, '0, "UNITS reset");
    read_check(10'h011, '0, "STALL_IN reset");
    read_check(10'h012, '0, "STALL_OUT reset");
    read_check(10'h013, '0, "STALL_ORDER reset");
    read_check(10'h007, '0, "unused 0x007");
    read_check(10'h3ff, '0, "unused 0x3ff");
    read_check(10'h201, '0, "unused 0x201");
    check({19'd0, pic_width}, 32'd7680, "active width reset");
    check({19'd0, pic_height}, 32'd4320, "active height reset");

    // PICTURE SIZE
    write_reg(10'h001, {3'b111, 13'd1080, 3'b111, 13'd1920});
    read_check(10'h001, {3'd0, 13'd1080, 3'd0, 13'd1920}, "PIC_SIZE written");
    check({19'd0, pic_width}, 32'd7680, "width before load");
    load_settings();
    check({19'd0, pic_width}, 32'd1920, "width after load");
    check({19'd0, pic_height}, 32'd1080, "height after load");

    write_reg(10'h001, {16'd1080, 16'd1924});
    read_check(10'h004, 32'h1, "SIZE_ERR on width 1924");
    read_check(10'h001, {3'd0, 13'd1080, 3'd0, 13'd1920}, "PIC_SIZE after a refusal");
    write_reg(10'h004, 32'h0);
    read_check(10'h004, 32'h1, "SIZE_ERR after writing 0");
    write_reg(10'h004, 32'h1);
    read_check(10'h004, 32'h0, "SIZE_ERR cleared");

    write_reg(10'h001, {16'd4328, 16'd64});
    write_reg(10'h001, {16'd64, 16'd7688});
    write_reg(10'h001, {16'd0, 16'd64});
    write_reg(10'h001, {16'd64, 16'd0});
    write_reg(10'h001, {16'd66, 16'd64});
    read_check(10'h001, {3'd0, 13'd1080, 3'd0, 13'd1920}, "PIC_SIZE after refusals");
    read_check(10'h004, 32'h1, "SIZE_ERR after refusals");
    write_reg(10'h004, 32'h7);

    write_reg(10'h001, {16'd4320, 16'd7680});
    write_reg(10'h001, {16'd8, 16'd8});
    read_check(10'h001, {3'd0, 13'd8, 3'd0, 13'd8}, "PIC_SIZE smallest");
    read_check(10'h004, 32'h0, "no SIZE_ERR for legal sizes");

    // a size write in the load cycle waits for the next load
    write_reg(10'h001, {16'd720, 16'd1280}, 2);
    check({19'd0, pic_width}, 32'd8, "width loaded from the earlier value");
    read_check(10'h001, {3'd0, 13'd720, 3'd0, 13'd1280}, "PIC_SIZE staged");
    load_settings();
    check({19'd0, pic_width}, 32'd1280, "width at the next load");
    check({19'd0, pic_height}, 32'd720, "height at the next load");

    // PICTURE SETTINGS
    write_reg(10'h002, 32'hffe0_f0f1);
    read_check(10'h002, 32'h0000_1001, "PIC_CFG");
    write_reg(10'h002, 32'h0018_1701);
    read_check(10'h002, 32'h0018_1701, "PIC_CFG offsets");
    write_reg(10'h003, 32'hffff_3f30);
    read_check(10'h003, 32'h0000_3f30, "PIC_CHROMA");
    check({26'd0, cb_delta}, 32'd0, "cb before load");
    load_settings();
    check({31'd0, bit8}, 32'd1, "bit8");
    check({27'd0, alpha_offset}, 32'h17, "alpha");
    check({27'd0, beta_offset}, 32'h18, "beta");
    check({26'd0, cb_delta}, 32'h30, "cb");
    check({26'd0, cr_delta}, 32'h3f, "cr");

    // writes to read-only registers
    write_reg(10'h000, 32'h0);
    write_reg(10'h006, 32'h1f_ffff);
    write_reg(10'h010, 32'h1234);
    write_reg(10'h3ff, 32'hffff_ffff);
    read_check(10'h000, 32'h4246_4931, "ID after a write");
    read_check(10'h010, '0, "UNITS after a write");

    // STATUS INPUTS
    picture_active = 1'b1;
    bist_busy = 1'b1;
    bist_done = 1'b1;
    bist_fail = 21'h10_0203;
    read_check(10'h004, 32'h0000_0310, "STATUS inputs");
    read_check(10'h006, 32'h0010_0203, "BIST_FAIL");
    picture_active = 1'b0;
    bist_busy = 1'b0;
    bist_done = 1'b0;
    bist_fail = '0;

    // SIDE ERROR
    pulse(side_err, 1);
    read_check(10'h004, 32'h4, "SIDE_ERR");
    write_reg(10'h004, 32'h3);
    read_check(10'h004, 32'h4, "SIDE_ERR kept by other bits");
    write_reg(10'h004, 32'h4);
    read_check(10'h004, 32'h0, "SIDE_ERR cleared");

    // a set and a clear together leave the bit set
    fork
      write_reg(10'h004, 32'h4);
      begin
        repeat (2) @(negedge clk);
        side_err = 1'b1;
        @(negedge clk);
        side_err = 1'b0;
      end
    join
    read_check(10'h004, 32'h4, "SIDE_ERR set with a clear");
    fork
      write_reg(10'h004, 32'h4);
      begin
        repeat (3) @(negedge clk);
        side_err = 1'b1;
        @(negedge clk);
        side_err = 1'b0;
      end
    join
    read_check(10'h004, 32'h4, "SIDE_ERR set in the serve cycle");
    write_reg(10'h004, 32'h4);
    read_check(10'h004, 32'h0, "SIDE_ERR cleared again");

    // BIST START
    starts = 0;
    write_reg(10'h005, 32'h1);
    if (starts != 1) begin
      errors++;
      $display("ERROR accepted start gave %0d pulses", starts);
    end
    read_check(10'h004, 32'h0, "no BIST_REFUSED after a start");
    write_reg(10'h005, 32'h2);
    if (starts != 1) begin
      errors++;
      $display("ERROR start without bit 0");
    end

    picture_active = 1'b1;
    write_reg(10'h005, 32'h1);
    picture_active = 1'b0;
    read_check(10'h004, 32'h2, "BIST_REFUSED during a picture");
    write_reg(10'h004, 32'h2);

    bist_busy = 1'b1;
    write_reg(10'h005, 32'h1);
    bist_busy = 1'b0;
    read_check(10'h004, 32'h2, "BIST_REFUSED while busy");
    write_reg(10'h004, 32'h2);

    write_reg(10'h005, 32'h1, 2);
    read_check(10'h004, 32'h2, "BIST_REFUSED with cfg_load");
    write_reg(10'h004, 32'h2);
    read_check(10'h004, 32'h0, "BIST_REFUSED cleared");
    if (starts != 1) begin
      errors++;
      $display("ERROR refused starts gave pulses: %0d", starts);
    end

    write_reg(10'h005, 32'h1, 1);
    write_reg(10'h005, 32'h1, 3);
    if (starts != 3) begin
      errors++;
      $display("ERROR starts next to cfg_load: %0d pulses", starts);
    end

    // COUNTERS
    pulse(unit_taken, 5);
    pulse(stall_in, 7);
    pulse(stall_out, 1);
    pulse(stall_order, 12);
    fork
      pulse(unit_taken, 3);
      pulse(stall_order, 3);
    join
    read_check(10'h010, 32'd8, "UNITS");
    read_check(10'h011, 32'd7, "STALL_IN");
    read_check(10'h012, 32'd1, "STALL_OUT");
    read_check(10'h013, 32'd15, "STALL_ORDER");

    // counters wrap
    force dut.units = 32'hffff_ffff;
    @(negedge clk);
    release dut.units;
    pulse(unit_taken, 2);
    read_check(10'h010, 32'd1, "UNITS wrap");

    // reset returns the settings
    @(negedge clk);
    rst_n = 1'b0;
    repeat (18) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    read_check(10'h001, {3'd0, 13'd4320, 3'd0, 13'd7680}, "PIC_SIZE after a second reset");
    read_check(10'h010, '0, "UNITS after a second reset");
    check({19'd0, pic_width}, 32'd7680, "active width after a second reset");

    if (errors == 0)
      $display("PASS tb_regs");
    else
      $fatal(1, "FAIL tb_regs: %0d errors", errors);
    $finish;
  end

endmodule
