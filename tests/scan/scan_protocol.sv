// Flags every scan_en change and test clock that breaks the scan test protocol.
module scan_protocol_check #(
  parameter realtime MIN_PERIOD = 10ns,  // shift and capture clock while test_mode is 1
  parameter realtime MIN_LEAD = 5ns,     // from a scan_en change to the next rising edge
  parameter realtime TOLERANCE = 10ps    // from the falling edge to the change
) (
  input logic clk,
  input logic scan_en,
  input logic test_mode
);

  timeunit 1ns;
  timeprecision 1ps;

  int violations = 0;
  int changes = 0;

  realtime last_fall;
  realtime last_rise;
  realtime first_change;
  realtime last_change;
  bit fallen = 0;
  bit risen = 0;
  bit pending = 0;

  always @(negedge clk) begin
    last_fall = $realtime;
    fallen = 1;
  end

  // The initial value at time 0 is no change.
  always @(scan_en) begin
    if ($realtime > 0) begin
      if (!pending)
        first_change = $realtime;
      last_change = $realtime;
      pending = 1;
      changes++;
    end
  end

  // CHECKS AT EACH RISING EDGE
  // The changes since the last rising edge are judged here, once the falling edge before them is
  // known, so that a change in the same time step as that edge is no race.
  always @(posedge clk) begin
    if (pending) begin
      if (!fallen || first_change < last_fall) begin
        violations++;
        $error("scan protocol: scan_en changed at %0.3f ns while clk was high", first_change);
      end else if (last_change - last_fall > TOLERANCE) begin
        violations++;
        $error("scan protocol: scan_en changed at %0.3f ns, %0.3f ns after the falling edge", last_change,
               last_change - last_fall);
      end
      if ($realtime - last_change < MIN_LEAD) begin
        violations++;
        $error("scan protocol: scan_en changed at %0.3f ns, %0.3f ns before the rising edge, %0.3f ns needed",
               last_change, $realtime - last_change, MIN_LEAD);
      end
      pending = 0;
    end
    if (test_mode === 1'b1 && risen && $realtime - last_rise < MIN_PERIOD) begin
      violations++;
      $error("scan protocol: clk period %0.3f ns at %0.3f ns with test_mode 1, %0.3f ns needed",
             $realtime - last_rise, $realtime, MIN_PERIOD);
    end
    last_rise = $realtime;
    risen = 1;
  end

endmodule
