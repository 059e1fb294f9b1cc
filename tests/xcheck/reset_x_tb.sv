// Four-state reset check: control outputs must be known from the end of the reset on.
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 1ns;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 50;
  localparam int MAX_ERRORS_SHOWN = 20;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fsw_ready = 1'b0;

  wire        rec_ready;
  wire        side_ready;
  wire        fsw_valid;
  wire [159:0] fsw_data;
  wire [27:0] fsw_tag;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [11:0] scan_out;

  // Every input but fsw_ready rests at 0: no beat offered, no register request, no test.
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
    .fsw_ready  (fsw_ready),
    .fsw_data   (fsw_data),
    .fsw_tag    (fsw_tag),
    .reg_req    (1'b0),
    .reg_wr     (1'b0),
    .reg_addr   (10'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (12'd0),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // CHECK
  int errors = 0;

  task automatic expect_known(string name, logic value, int cycle);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= MAX_ERRORS_SHOWN)
        $display("ERROR cycle %0d after reset: %s is %b", cycle, name, value);
    end
  endtask

  initial begin
    int ready;
    if ($value$plusargs("fsw_ready=%d", ready))
      fsw_ready = ready[0];

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // The reset ends at the next rising edge, the first to sample rst_n at 1.
    @(posedge clk);
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known("rec_ready", rec_ready, cycle);
      expect_known("side_ready", side_ready, cycle);
      expect_known("fsw_valid", fsw_valid, cycle);
      expect_known("reg_ack", reg_ack, cycle);
      foreach (scan_out[i])
        expect_known($sformatf("scan_out[%0d]", i), scan_out[i], cycle);
      if (fsw_valid !== 1'b0) begin
        errors++;
        if (errors <= MAX_ERRORS_SHOWN)
          $display("ERROR cycle %0d after reset: fsw_valid is %b with no input", cycle, fsw_valid);
      end
      @(posedge clk);
    end

    if (errors == 0) begin
      $display("XCHECK PASS: outputs known for %0d cycles after a %0d-cycle reset, fsw_ready %b",
               IDLE_CYCLES, RESET_CYCLES, fsw_ready);
    end else begin
      $display("XCHECK FAIL: %0d unknown or wrong output samples, fsw_ready %b", errors, fsw_ready);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
