// Top of the in-loop filter block: port-facing modules, core and memories.
module bigfork_ilf
  import ilf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [159:0] rec_data,

  input  logic         side_valid,
  output logic         side_ready,
  input  logic [95:0]  side_data,

  output logic         fsw_valid,
  input  logic         fsw_ready,
  output logic [159:0] fsw_data,
  output logic [27:0]  fsw_tag,

  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // SCAN
  assign scan_out = 12'b0;

  // RESET
  logic rst;
  logic hold;

  ilf_reset u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst),
    .hold  (hold)
  );

  // REGISTERS
  logic [12:0] pic_width;
  logic [12:0] pic_height;
  logic        bit8;
  logic [4:0]  alpha_offset;
  logic [4:0]  beta_offset;
  logic [5:0]  cb_delta;
  logic [5:0]  cr_delta;
  logic        first_taken;
  logic        picture_active;
  logic        side_err;
  logic        unit_taken;
  logic        stall_in;
  logic        stall_out;
  logic        stall_order;
  logic        bist_start;
  logic        bist_hold;
  logic        bist_busy;
  logic        bist_done;
  logic [20:0] bist_fail;

  ilf_regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .hold           (hold),
    .reg_req        (reg_req),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .cfg_load       (first_taken),
    .pic_width      (pic_width),
    .pic_height     (pic_height),
    .bit8           (bit8),
    .alpha_offset   (alpha_offset),
    .beta_offset    (beta_offset),
    .cb_delta       (cb_delta),
    .cr_delta       (cr_delta),
    .picture_active (picture_active),
    .side_err       (side_err),
    .unit_taken     (unit_taken),
    .stall_in       (stall_in),
    .stall_out      (stall_out),
    .stall_order    (stall_order),
    .bist_start     (bist_start),
    .bist_hold      (bist_hold),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // MEMORY BIST
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_bg;
  logic        bist_pol;
  logic        bist_clr;
  logic [20:0] bist_fail_in;   // 0-9 luma, 10-17 chroma, 18 edge, 19-20 column stores

  ilf_bist u_bist (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .start     (bist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .sel       (bist_sel),
    .ce        (bist_ce),
    .we        (bist_we),
    .addr      (bist_addr),
    .bg        (bist_bg),
    .pol       (bist_pol),
    .clr       (bist_clr),
    .fail_in   (bist_fail_in),
    .fail      (bist_fail)
  );

  // SAMPLE LINK
  logic         smp_valid;
  logic         smp_ready;
  logic [159:0] smp_data;

  ilf_input u_input (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .hold        (hold),
    .bist_hold   (bist_hold),
    .first_taken (first_taken),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_data    (smp_data)
  );

  // SIDE-INFORMATION LINK
  logic        beat_valid;
  logic        beat_ready;
  logic [1:0]  beat_kind;
  logic [93:0] beat_payload;
  pic_cfg_t    beat_cfg;

  ilf_side u_side (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .hold         (hold),
    .bist_hold    (bist_hold),
    .side_valid   (side_valid),
    .side_ready   (side_ready),
    .side_data    (side_data),
    .pic_width    (pic_width),
    .pic_height   (pic_height),
    .bit8         (bit8),
    .alpha_offset (alpha_offset),
    .beta_offset  (beta_offset),
    .cb_delta     (cb_delta),
    .cr_delta     (cr_delta),
    .first_taken  (first_taken),
    .side_err     (side_err),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_kind    (beat_kind),
    .beat_payload (beat_payload),
    .beat_cfg     (beat_cfg)
  );

  // FILTER CORE
  logic         out_valid;
  logic         out_ready;
  logic [27:0]  out_tag;
  logic [159:0] out_data;
  logic         out_last;
  logic         out_idle;
  logic         pic_start;

  logic [9:0]            lbl_ce;
  logic [9:0]            lbl_we;
  logic [9:0][7:0]       lbl_addr;
  logic [9:0][127:0]     lbl_wdata;
  logic [9:0][127:0]     lbl_rdata;
  logic [7:0]            lbc_ce;
  logic [7:0]            lbc_we;
  logic [7:0][7:0]       lbc_addr;
  logic [7:0][127:0]     lbc_wdata;
  logic [7:0][127:0]     lbc_rdata;
  logic                  ep_ce;
  logic                  ep_we;
  logic [7:0]            ep_addr;
  logic [63:0]           ep_wdata;
  logic [63:0]           ep_rdata;
  logic                  csl_ce;
  logic                  csl_we;
  logic [6:0]            csl_addr;
  logic [63:0]           csl_wdata;
  logic [63:0]           csl_rdata;
  logic                  csc_ce;
  logic                  csc_we;
  logic [6:0]            csc_addr;
  logic [63:0]           csc_wdata;
  logic [63:0]           csc_rdata;

  ilf_window #(
    .LANES (LANES)
  ) u_window (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .side_valid   (beat_valid),
    .side_ready   (beat_ready),
    .side_kind    (beat_kind),
    .side_payload (beat_payload),
    .side_cfg     (beat_cfg),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_tag      (out_tag),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_idle     (out_idle),
    .pic_start    (pic_start),
    .unit_taken   (unit_taken),
    .stall_in     (stall_in),
    .stall_order  (stall_order),
    .lbl_ce       (lbl_ce),
    .lbl_we       (lbl_we),
    .lbl_addr     (lbl_addr),
    .lbl_wdata    (lbl_wdata),
    .lbl_rdata    (lbl_rdata),
    .lbc_ce       (lbc_ce),
    .lbc_we       (lbc_we),
    .lbc_addr     (lbc_addr),
    .lbc_wdata    (lbc_wdata),
    .lbc_rdata    (lbc_rdata),
    .ep_ce        (ep_ce),
    .ep_we        (ep_we),
    .ep_addr      (ep_addr),
    .ep_wdata     (ep_wdata),
    .ep_rdata     (ep_rdata),
    .csl_ce       (csl_ce),
    .csl_we       (csl_we),
    .csl_addr     (csl_addr),
    .csl_wdata    (csl_wdata),
    .csl_rdata    (csl_rdata),
    .csc_ce       (csc_ce),
    .csc_we       (csc_we),
    .csc_addr     (csc_addr),
    .csc_wdata    (csc_wdata),
    .csc_rdata    (csc_rdata)
  );

  // OUTPUT LINK
  ilf_output u_output (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .hold           (hold),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_tag        (out_tag),
    .out_data       (out_data),
    .out_last       (out_last),
    .fsw_valid      (fsw_valid),
    .fsw_ready      (fsw_ready),
    .fsw_data       (fsw_data),
    .fsw_tag        (fsw_tag),
    .first_taken    (first_taken),
    .pic_start      (pic_start),
    .picture_active (picture_active),
    .out_idle       (out_idle),
    .stall_out      (stall_out)
  );

  // LUMA LINE BUFFER
  sram_256x128 u_lbuf_luma_0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (lbl_ce[0]),
    .we        (lbl_we[0]),
    .addr      (lbl_addr[0]),
    .wdata     (lbl_wdata[0]),
    .rdata     (lbl_rdata[0]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[0])
  );

  sram_256x128 u_lbuf_luma_1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (lbl_ce[1]),
    .we        (lbl_we[1]),
    .addr      (lbl_addr[1]),
    .wdata     (lbl_wdata[1]),
    .rdata     (lbl_rdata[1]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[1])
  );

  sram_256x128 u_lbuf_luma_2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (lbl_ce[2]),
    .we        (lbl_we[2]),
    .addr      (lbl_addr[2]),
    .wdata     (lbl_wdata[2]),
    .rdata     (lbl_rdata[2]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[2])
  );

  sram_256x128 u_lbuf_luma_3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (lbl_ce[3]),
    .we        (lbl_we[3]),
    .addr      (lbl_addr[3]),
    .wdata     (lbl_wdata[3]),
    .rdata     (lbl_rdata[3]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[3])
  );

  sram_256x128 u_lbuf_luma_4 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (lbl_ce[4]),
    .we        (lbl_we[4]),
    .addr      (lbl_addr[4]),
    .wdata     (lbl_wdata[4]),
    .rdata     (lbl_rdata[4]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[4])
  );

  sram_256x128 u_lbuf_luma_5 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (lbl_ce[5]),
    .we        (lbl_we[5]),
    .addr      (lbl_addr[5]),
    .wdata     (lbl_wdata[5]),
    .rdata     (lbl_rdata[5]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[5])
  );

  sram_256x128 u_lbuf_luma_6 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (lbl_ce[6]),
    .we        (lbl_we[6]),
    .addr      (lbl_addr[6]),
    .wdata     (lbl_wdata[6]),
    .rdata     (lbl_rdata[6]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[6])
  );

  sram_256x128 u_lbuf_luma_7 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (lbl_ce[7]),
    .we        (lbl_we[7]),
    .addr      (lbl_addr[7]),
    .wdata     (lbl_wdata[7]),
    .rdata     (lbl_rdata[7]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[7])
  );

  sram_256x128 u_lbuf_luma_8 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (lbl_ce[8]),
    .we        (lbl_we[8]),
    .addr      (lbl_addr[8]),
    .wdata     (lbl_wdata[8]),
    .rdata     (lbl_rdata[8]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[8])
  );

  sram_256x128 u_lbuf_luma_9 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (lbl_ce[9]),
    .we        (lbl_we[9]),
    .addr      (lbl_addr[9]),
    .wdata     (lbl_wdata[9]),
    .rdata     (lbl_rdata[9]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[9])
  );

  // CHROMA LINE BUFFER
  sram_256x128 u_lbuf_chroma_0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (lbc_ce[0]),
    .we        (lbc_we[0]),
    .addr      (lbc_addr[0]),
    .wdata     (lbc_wdata[0]),
    .rdata     (lbc_rdata[0]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[10])
  );

  sram_256x128 u_lbuf_chroma_1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (lbc_ce[1]),
    .we        (lbc_we[1]),
    .addr      (lbc_addr[1]),
    .wdata     (lbc_wdata[1]),
    .rdata     (lbc_rdata[1]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[11])
  );

  sram_256x128 u_lbuf_chroma_2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (lbc_ce[2]),
    .we        (lbc_we[2]),
    .addr      (lbc_addr[2]),
    .wdata     (lbc_wdata[2]),
    .rdata     (lbc_rdata[2]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[12])
  );

  sram_256x128 u_lbuf_chroma_3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (lbc_ce[3]),
    .we        (lbc_we[3]),
    .addr      (lbc_addr[3]),
    .wdata     (lbc_wdata[3]),
    .rdata     (lbc_rdata[3]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[13])
  );

  sram_256x128 u_lbuf_chroma_4 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (lbc_ce[4]),
    .we        (lbc_we[4]),
    .addr      (lbc_addr[4]),
    .wdata     (lbc_wdata[4]),
    .rdata     (lbc_rdata[4]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[14])
  );

  sram_256x128 u_lbuf_chroma_5 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (lbc_ce[5]),
    .we        (lbc_we[5]),
    .addr      (lbc_addr[5]),
    .wdata     (lbc_wdata[5]),
    .rdata     (lbc_rdata[5]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[15])
  );

  sram_256x128 u_lbuf_chroma_6 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (lbc_ce[6]),
    .we        (lbc_we[6]),
    .addr      (lbc_addr[6]),
    .wdata     (lbc_wdata[6]),
    .rdata     (lbc_rdata[6]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[16])
  );

  sram_256x128 u_lbuf_chroma_7 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (lbc_ce[7]),
    .we        (lbc_we[7]),
    .addr      (lbc_addr[7]),
    .wdata     (lbc_wdata[7]),
    .rdata     (lbc_rdata[7]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[17])
  );

  // EDGE PARAMETERS
  sram_256x64 u_edge_params (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (ep_ce),
    .we        (ep_we),
    .addr      (ep_addr),
    .wdata     (ep_wdata),
    .rdata     (ep_rdata),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[18])
  );

  // COLUMN STORES
  sram_128x64 u_colstore_luma (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (csl_ce),
    .we        (csl_we),
    .addr      (csl_addr),
    .wdata     (csl_wdata),
    .rdata     (csl_rdata),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[19])
  );

  sram_128x64 u_colstore_chroma (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (csc_ce),
    .we        (csc_we),
    .addr      (csc_addr),
    .wdata     (csc_wdata),
    .rdata     (csc_rdata),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_pol  (bist_pol),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail_in[20])
  );

endmodule
