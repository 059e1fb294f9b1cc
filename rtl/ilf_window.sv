// Filtering core: step sequencing, deblocking and SAO of the sample window.
module ilf_window import ilf_pkg::*; #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic smp_valid,
  output logic smp_ready,
  input  logic [159:0] smp_data,
  input  logic side_valid,
  output logic side_ready,
  input  logic [1:0] side_kind,
  input  logic [93:0] side_payload,
  input  pic_cfg_t side_cfg,

  output logic out_valid,
  input  logic out_ready,
  output logic [27:0] out_tag,
  output logic [159:0] out_data,
  output logic out_last,

  input  logic out_idle,
  output logic pic_start,
  output logic unit_taken,
  output logic stall_in,
  output logic stall_order,

  output logic [9:0] lbl_ce,
  output logic [9:0] lbl_we,
  output logic [9:0][7:0] lbl_addr,
  output logic [9:0][127:0] lbl_wdata,
  input  logic [9:0][127:0] lbl_rdata,
  output logic [7:0] lbc_ce,
  output logic [7:0] lbc_we,
  output logic [7:0][7:0] lbc_addr,
  output logic [7:0][127:0] lbc_wdata,
  input  logic [7:0][127:0] lbc_rdata,
  output logic ep_ce,
  output logic ep_we,
  output logic [7:0] ep_addr,
  output logic [63:0] ep_wdata,
  input  logic [63:0] ep_rdata,
  output logic csl_ce,
  output logic csl_we,
  output logic [6:0] csl_addr,
  output logic [63:0] csl_wdata,
  input  logic [63:0] csl_rdata,
  output logic csc_ce,
  output logic csc_we,
  output logic [6:0] csc_addr,
  output logic [63:0] csc_wdata,
  input  logic [63:0] csc_rdata
);

  // The step schedule places exactly four lines or samples in each lane cycle.
  if (LANES != 4) begin : g_lanes_check
    $error("ilf_window: the step schedule needs LANES = 4");
  end

  pic_cfg_t cfg;
  logic core_empty;

  // STEP SEQUENCING
  logic step_valid;
  logic step_take;
  logic [9:0] step_ux;
  logic [9:0] step_uy;
  logic [4:0] step_lx;
  logic [4:0] step_ly;
  logic step_unit;
  logic step_flush_right;
  logic step_flush_bottom;
  logic step_last;
  logic step_not_left;
  logic step_not_top;
  logic step_last_column;
  logic step_last_row;
  sao_param_t [2:0] step_own;
  sao_param_t [2:0] step_below;
  sao_param_t step_prev_own_y;
  sao_param_t step_prev_below_y;
  record_t step_record;
  sample_t [7:0][7:0] unit_luma;
  sample_t [1:0][3:0][3:0] unit_chroma;
  logic unit_release;
  logic engine_idle;

  ilf_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .side_valid(side_valid),
    .side_ready(side_ready),
    .side_kind(side_kind),
    .side_payload(side_payload),
    .side_cfg(side_cfg),
    .out_idle(out_idle),
    .core_empty(core_empty),
    .pic_start(pic_start),
    .cfg(cfg),
    .engine_idle(engine_idle),
    .step_valid(step_valid),
    .step_take(step_take),
    .step_ux(step_ux),
    .step_uy(step_uy),
    .step_lx(step_lx),
    .step_ly(step_ly),
    .step_unit(step_unit),
    .step_flush_right(step_flush_right),
    .step_flush_bottom(step_flush_bottom),
    .step_last(step_last),
    .step_not_left(step_not_left),
    .step_not_top(step_not_top),
    .step_last_column(step_last_column),
    .step_last_row(step_last_row),
    .step_own(step_own),
    .step_below(step_below),
    .step_prev_own_y(step_prev_own_y),
    .step_prev_below_y(step_prev_below_y),
    .step_record(step_record),
    .unit_luma(unit_luma),
    .unit_chroma(unit_chroma),
    .unit_release(unit_release),
    .unit_taken(unit_taken),
    .stall_in(stall_in)
  );

  // DEBLOCKING
  logic hand_valid;
  logic hand_ready;
  sample_t [9:0][9:0] window;
  sample_t [1:0][5:0][5:0] window_chroma;
  logic [7:0][1:0] top_sign;
  logic [7:0][1:0] left_sign;
  logic [1:0][3:0][1:0] top_sign_chroma;
  logic top_signs_on;
  logic left_signs_on;
  logic below_row_chroma;
  logic [9:0] hand_ux;
  logic [9:0] hand_uy;
  logic hand_flush_right;
  logic hand_flush_bottom;
  logic hand_last;
  sao_param_t [2:0] hand_own;
  sao_param_t [2:0] hand_below;
  sao_param_t hand_prev_own_y;

  ilf_deblock u_deblock (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .step_valid(step_valid),
    .step_take(step_take),
    .step_ux(step_ux),
    .step_uy(step_uy),
    .step_lx(step_lx),
    .step_ly(step_ly),
    .step_unit(step_unit),
    .step_flush_right(step_flush_right),
    .step_flush_bottom(step_flush_bottom),
    .step_last(step_last),
    .step_not_left(step_not_left),
    .step_not_top(step_not_top),
    .step_last_column(step_last_column),
    .step_last_row(step_last_row),
    .step_own(step_own),
    .step_below(step_below),
    .step_prev_own_y(step_prev_own_y),
    .step_prev_below_y(step_prev_below_y),
    .step_record(step_record),
    .unit_luma(unit_luma),
    .unit_chroma(unit_chroma),
    .unit_release(unit_release),
    .idle(engine_idle),
    .hand_valid(hand_valid),
    .hand_ready(hand_ready),
    .window(window),
    .window_chroma(window_chroma),
    .top_sign(top_sign),
    .left_sign(left_sign),
    .top_sign_chroma(top_sign_chroma),
    .top_signs_on(top_signs_on),
    .left_signs_on(left_signs_on),
    .below_row_chroma(below_row_chroma),
    .hand_ux(hand_ux),
    .hand_uy(hand_uy),
    .hand_flush_right(hand_flush_right),
    .hand_flush_bottom(hand_flush_bottom),
    .hand_last(hand_last),
    .hand_own(hand_own),
    .hand_below(hand_below),
    .hand_prev_own_y(hand_prev_own_y),
    .lbl_ce(lbl_ce),
    .lbl_we(lbl_we),
    .lbl_addr(lbl_addr),
    .lbl_wdata(lbl_wdata),
    .lbl_rdata(lbl_rdata),
    .lbc_ce(lbc_ce),
    .lbc_we(lbc_we),
    .lbc_addr(lbc_addr),
    .lbc_wdata(lbc_wdata),
    .lbc_rdata(lbc_rdata),
    .ep_ce(ep_ce),
    .ep_we(ep_we),
    .ep_addr(ep_addr),
    .ep_wdata(ep_wdata),
    .ep_rdata(ep_rdata),
    .csl_ce(csl_ce),
    .csl_we(csl_we),
    .csl_addr(csl_addr),
    .csl_wdata(csl_wdata),
    .csl_rdata(csl_rdata),
    .csc_ce(csc_ce),
    .csc_we(csc_we),
    .csc_addr(csc_addr),
    .csc_wdata(csc_wdata),
    .csc_rdata(csc_rdata)
  );

  // SAO AND BEATS
  logic offset_idle;
  logic offset_blocked;

  ilf_offset u_offset (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .hand_valid(hand_valid),
    .hand_ready(hand_ready),
    .window(window),
    .window_chroma(window_chroma),
    .top_sign(top_sign),
    .left_sign(left_sign),
    .top_sign_chroma(top_sign_chroma),
    .top_signs_on(top_signs_on),
    .left_signs_on(left_signs_on),
    .below_row_chroma(below_row_chroma),
    .hand_ux(hand_ux),
    .hand_uy(hand_uy),
    .hand_flush_right(hand_flush_right),
    .hand_flush_bottom(hand_flush_bottom),
    .hand_last(hand_last),
    .hand_own(hand_own),
    .hand_below(hand_below),
    .hand_prev_own_y(hand_prev_own_y),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_tag(out_tag),
    .out_data(out_data),
    .out_last(out_last),
    .idle(offset_idle),
    .blocked(offset_blocked)
  );

  assign core_empty = engine_idle && offset_idle;

  // A finished deblocking step that waits for the SAO pass of the previous step counts as an order
  // stall, unless the SAO pass itself waits for the output.
  always_ff @(posedge clk) begin
    if (rst)
      stall_order <= 1'b0;
    else
      stall_order <= hand_valid && !hand_ready && !offset_blocked;
  end

endmodule
