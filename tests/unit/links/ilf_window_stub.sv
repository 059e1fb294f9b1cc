// Stand-in for the filter core that passes sample beats straight to the output.
module ilf_window
  import ilf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               smp_valid,
  output logic               smp_ready,
  input  logic [159:0]       smp_data,
  input  logic               side_valid,
  output logic               side_ready,
  input  logic [1:0]         side_kind,
  input  logic [93:0]        side_payload,
  input  pic_cfg_t           side_cfg,
  output logic               out_valid,
  input  logic               out_ready,
  output logic [27:0]        out_tag,
  output logic [159:0]       out_data,
  output logic               out_last,
  input  logic               out_idle,
  output logic               pic_start,
  output logic               unit_taken,
  output logic               stall_in,
  output logic               stall_order,
  output logic [9:0]         lbl_ce,
  output logic [9:0]         lbl_we,
  output logic [9:0][7:0]    lbl_addr,
  output logic [9:0][127:0]  lbl_wdata,
  input  logic [9:0][127:0]  lbl_rdata,
  output logic [7:0]         lbc_ce,
  output logic [7:0]         lbc_we,
  output logic [7:0][7:0]    lbc_addr,
  output logic [7:0][127:0]  lbc_wdata,
  input  logic [7:0][127:0]  lbc_rdata,
  output logic               ep_ce,
  output logic               ep_we,
  output logic [7:0]         ep_addr,
  output logic [63:0]        ep_wdata,
  input  logic [63:0]        ep_rdata,
  output logic               csl_ce,
  output logic               csl_we,
  output logic [6:0]         csl_addr,
  output logic [63:0]        csl_wdata,
  input  logic [63:0]        csl_rdata,
  output logic               csc_ce,
  output logic               csc_we,
  output logic [6:0]         csc_addr,
  output logic [63:0]        csc_wdata,
  input  logic [63:0]        csc_rdata
);

  // MEMORIES UNUSED
  assign lbl_ce = '0;
  assign lbl_we = '0;
  assign lbl_addr = '0;
  assign lbl_wdata = '0;
  assign lbc_ce = '0;
  assign lbc_we = '0;
  assign lbc_addr = '0;
  assign lbc_wdata = '0;
  assign ep_ce = 1'b0;
  assign ep_we = 1'b0;
  assign ep_addr = '0;
  assign ep_wdata = '0;
  assign csl_ce = 1'b0;
  assign csl_we = 1'b0;
  assign csl_addr = '0;
  assign csl_wdata = '0;
  assign csc_ce = 1'b0;
  assign csc_we = 1'b0;
  assign csc_addr = '0;
  assign csc_wdata = '0;
  assign stall_order = 1'b0;

  // SIDE BEATS
  logic [19:0] units_left;
  logic [2:0]  beats_left;
  logic        first;
  logic        side_taken;
  logic        smp_taken;

  assign first = side_kind == SIDE_HEADER && side_payload[93];
  assign side_ready = beats_left == '0 && (!first || (out_idle && units_left == '0));
  assign side_taken = side_valid & side_ready;
  assign pic_start = side_taken & first;
  assign unit_taken = side_taken & side_kind == SIDE_RECORD;

  // SAMPLE BEATS
  assign smp_ready = beats_left != '0 && (!out_valid || out_ready);
  assign smp_taken = smp_valid & smp_ready;
  assign stall_in = beats_left != '0 && !smp_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      units_left <= '0;
      beats_left <= '0;
    end else begin
      if (pic_start)
        units_left <= 20'(side_cfg.width[12:3]) * 20'(side_cfg.height[12:3]);
      else if (unit_taken)
        units_left <= units_left - 20'd1;
      if (unit_taken)
        beats_left <= 3'd6;
      else if (smp_taken)
        beats_left <= beats_left - 3'd1;
    end
  end

  // OUTPUT REGISTER
  logic [27:0] beat_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      beat_number <= '0;
    end else if (smp_taken) begin
      out_valid <= 1'b1;
      beat_number <= beat_number + 28'd1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_taken) begin
      out_data <= smp_data;
      out_tag <= beat_number;
      out_last <= beats_left == 3'd1 && units_left == '0;
    end
  end

endmodule
