// Edge grading and filter thresholds for one 8-sample edge segment.
module ilf_bs import ilf_pkg::*; (
  input logic clk,
  input record_t p_rec,
  input record_t q_rec,
  input logic horizontal,
  input logic use_top_motion,
  input logic edge_exists,
  input logic chroma_grid,
  input pic_cfg_t cfg,
  output logic [1:0] luma_on,
  output logic [1:0] chroma_on,
  output logic [ALPHA_BITS-1:0] alpha_y,
  output logic [BETA_BITS-1:0] beta_y,
  output logic [ALPHA_BITS-1:0] alpha_cb,
  output logic [BETA_BITS-1:0] beta_cb,
  output logic [ALPHA_BITS-1:0] alpha_cr,
  output logic [BETA_BITS-1:0] beta_cr
);

  localparam int LATENCY = 4;
  localparam int SUM_BITS = 10;

  // AVS3 TABLES
  // From the AVS3 video standard (T/AI 109.2), deblocking filter clause.
  localparam logic [5:0] ALPHA_TABLE [64] = '{
     0,  0,  0,  0,  0,  0,  0,  0,  1,  1,  1,  1,  1,  1,  1,  1,
     1,  1,  1,  1,  1,  2,  2,  2,  2,  2,  2,  3,  3,  3,  3,  4,
     4,  4,  5,  5,  6,  6,  7,  7,  8,  9, 10, 10, 11, 12, 13, 15,
    16, 17, 19, 21, 23, 25, 27, 29, 32, 35, 38, 41, 45, 49, 54, 59
  };

  localparam logic [4:0] BETA_TABLE [64] = '{
     0,  0,  0,  0,  0,  0,  0,  0,  0,  1,  1,  1,  1,  1,  1,  1,
     1,  1,  1,  1,  1,  1,  2,  2,  2,  2,  2,  2,  3,  3,  3,  3,
     4,  4,  5,  5,  5,  6,  6,  7,  8,  8,  9, 10, 11, 12, 13, 14,
    15, 16, 17, 18, 19, 20, 21, 22, 23, 23, 24, 24, 25, 25, 26, 27
  };

  localparam logic [5:0] CHROMA_QP_TABLE [64] = '{
     0,  1,  2,  3,  4,  5,  6,  7,  8,  9, 10, 11, 12, 13, 14, 15,
    16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31,
    32, 33, 34, 35, 36, 37, 38, 39, 40, 41, 42, 42, 43, 43, 44, 44,
    45, 45, 46, 46, 47, 47, 48, 48, 48, 49, 49, 49, 50, 50, 50, 51
  };

  function automatic logic far_apart(logic signed [MV_BITS-1:0] x, logic signed [MV_BITS-1:0] y);
    logic signed [MV_BITS:0] difference;
    difference = (MV_BITS+1)'(x) - (MV_BITS+1)'(y);
    return difference > 3 || difference < -3;
  endfunction

  function automatic logic same_picture(logic used_a, logic [3:0] id_a, logic used_b, logic [3:0] id_b);
    return used_a == used_b && (!used_a || id_a == id_b);
  endfunction

  // Takes qp + delta and gives the mapped chroma QP with the bit-depth offset already added back.
  function automatic logic [6:0] chroma_qp(logic signed [8:0] raw, logic bit8);
    logic signed [8:0] shifted;
    logic [5:0] index;
    shifted = bit8 ? raw : raw - 9'sd16;
    index = shifted > 63 ? 6'd63 : shifted[5:0];
    if (shifted < 0)
      return raw < 0 ? 7'd0 : raw[6:0];
    else if (bit8)
      return {1'b0, CHROMA_QP_TABLE[index]};
    else
      return {1'b0, CHROMA_QP_TABLE[index]} + 7'd16;
  endfunction

  // FLAGS AND MOTION
  logic [1:0] cu_edge;
  logic [1:0] tu_edge;

  always_comb begin
    cu_edge = horizontal ? q_rec.top_cu : q_rec.left_cu;
    tu_edge = horizontal ? q_rec.top_tu : q_rec.left_tu;
  end

  logic [1:0] flagged_1;               // [0] upper or left half
  logic [1:0] cu_1;
  logic intra_1;
  logic top_motion_1;
  logic use_top_motion_1;
  logic edge_exists_1;
  logic chroma_grid_1;
  logic straight_1;
  logic crossed_1;
  logic straight_differs_1;
  logic crossed_differs_1;
  logic [QP_BITS-1:0] qp_p_1;
  logic [QP_BITS-1:0] qp_q_1;
  logic signed [8:0] cb_p_1, cb_q_1, cr_p_1, cr_q_1;
  pic_cfg_t cfg_1;

  always_ff @(posedge clk) begin
    flagged_1 <= {cu_edge[0] | tu_edge[0], cu_edge[1] | tu_edge[1]};
    cu_1 <= {cu_edge[0], cu_edge[1]};
    intra_1 <= p_rec.intra | q_rec.intra;
    top_motion_1 <= q_rec.top_motion;
    use_top_motion_1 <= use_top_motion;
    edge_exists_1 <= edge_exists;
    chroma_grid_1 <= chroma_grid;

    straight_1 <= same_picture(p_rec.l0_used, p_rec.l0_id, q_rec.l0_used, q_rec.l0_id)
               && same_picture(p_rec.l1_used, p_rec.l1_id, q_rec.l1_used, q_rec.l1_id);
    crossed_1 <= same_picture(p_rec.l0_used, p_rec.l0_id, q_rec.l1_used, q_rec.l1_id)
              && same_picture(p_rec.l1_used, p_rec.l1_id, q_rec.l0_used, q_rec.l0_id);
    straight_differs_1 <= (p_rec.l0_used && (far_apart(p_rec.mv0_x, q_rec.mv0_x) || far_apart(p_rec.mv0_y, q_rec.mv0_y)))
                       || (p_rec.l1_used && (far_apart(p_rec.mv1_x, q_rec.mv1_x) || far_apart(p_rec.mv1_y, q_rec.mv1_y)));
    crossed_differs_1 <= (p_rec.l0_used && (far_apart(p_rec.mv0_x, q_rec.mv1_x) || far_apart(p_rec.mv0_y, q_rec.mv1_y)))
                      || (p_rec.l1_used && (far_apart(p_rec.mv1_x, q_rec.mv0_x) || far_apart(p_rec.mv1_y, q_rec.mv0_y)));

    qp_p_1 <= p_rec.qp;
    qp_q_1 <= q_rec.qp;
    cb_p_1 <= $signed({2'b00, p_rec.qp}) + $signed({{3{cfg.cb_delta[5]}}, cfg.cb_delta});
    cb_q_1 <= $signed({2'b00, q_rec.qp}) + $signed({{3{cfg.cb_delta[5]}}, cfg.cb_delta});
    cr_p_1 <= $signed({2'b00, p_rec.qp}) + $signed({{3{cfg.cr_delta[5]}}, cfg.cr_delta});
    cr_q_1 <= $signed({2'b00, q_rec.qp}) + $signed({{3{cfg.cr_delta[5]}}, cfg.cr_delta});
    cfg_1 <= cfg;
  end

  // GRADE AND CHROMA QP
  logic motion_differs;
  logic active;

  always_comb begin
    if (use_top_motion_1)
      motion_differs = top_motion_1;
    else if (straight_1)
      motion_differs = straight_differs_1;
    else if (crossed_1)
      motion_differs = crossed_differs_1;
    else
      motion_differs = 1'b1;
    active = edge_exists_1 && (intra_1 || motion_differs);
  end

  logic [1:0] luma_on_2;
  logic [1:0] chroma_on_2;
  logic [QP_BITS-1:0] qp_p_2;
  logic [QP_BITS-1:0] qp_q_2;
  logic [6:0] cb_p_2, cb_q_2, cr_p_2, cr_q_2;
  pic_cfg_t cfg_2;

  always_ff @(posedge clk) begin
    luma_on_2 <= flagged_1 & {2{active}};
    chroma_on_2 <= cu_1 & {2{active && chroma_grid_1}};
    qp_p_2 <= qp_p_1;
    qp_q_2 <= qp_q_1;
    cb_p_2 <= chroma_qp(cb_p_1, cfg_1.bit8);
    cb_q_2 <= chroma_qp(cb_q_1, cfg_1.bit8);
    cr_p_2 <= chroma_qp(cr_p_1, cfg_1.bit8);
    cr_q_2 <= chroma_qp(cr_q_1, cfg_1.bit8);
    cfg_2 <= cfg_1;
  end

  // TABLE INDEX SUMS
  // Each sum is qpP + qpQ + 1 - 2 * qp_offset + 2 * table offset, so the halving in the last stage gives
  // the averaged QP plus the table offset in one step.
  logic signed [SUM_BITS-1:0] alpha_bias;
  logic signed [SUM_BITS-1:0] beta_bias;

  always_comb begin
    alpha_bias = SUM_BITS'(signed'({cfg_2.alpha_offset, 1'b1})) - (cfg_2.bit8 ? 10'sd0 : 10'sd32);
    beta_bias = SUM_BITS'(signed'({cfg_2.beta_offset, 1'b1})) - (cfg_2.bit8 ? 10'sd0 : 10'sd32);
  end

  logic [1:0] luma_on_3;
  logic [1:0] chroma_on_3;
  logic signed [SUM_BITS-1:0] alpha_sum_y_3, beta_sum_y_3;
  logic signed [SUM_BITS-1:0] alpha_sum_cb_3, beta_sum_cb_3;
  logic signed [SUM_BITS-1:0] alpha_sum_cr_3, beta_sum_cr_3;
  logic bit8_3;

  always_ff @(posedge clk) begin
    luma_on_3 <= luma_on_2;
    chroma_on_3 <= chroma_on_2;
    alpha_sum_y_3 <= $signed({3'b000, qp_p_2}) + $signed({3'b000, qp_q_2}) + alpha_bias;
    beta_sum_y_3 <= $signed({3'b000, qp_p_2}) + $signed({3'b000, qp_q_2}) + beta_bias;
    alpha_sum_cb_3 <= $signed({3'b000, cb_p_2}) + $signed({3'b000, cb_q_2}) + alpha_bias;
    beta_sum_cb_3 <= $signed({3'b000, cb_p_2}) + $signed({3'b000, cb_q_2}) + beta_bias;
    alpha_sum_cr_3 <= $signed({3'b000, cr_p_2}) + $signed({3'b000, cr_q_2}) + alpha_bias;
    beta_sum_cr_3 <= $signed({3'b000, cr_p_2}) + $signed({3'b000, cr_q_2}) + beta_bias;
    bit8_3 <= cfg_2.bit8;
  end

  // CLIP AND LOOK UP
  function automatic logic [5:0] table_index(logic signed [SUM_BITS-1:0] sum);
    logic signed [SUM_BITS-2:0] half;
    half = sum[SUM_BITS-1:1];
    if (half < 0)
      return 6'd0;
    else if (half > 63)
      return 6'd63;
    else
      return half[5:0];
  endfunction

  function automatic logic [ALPHA_BITS-1:0] alpha_of(logic signed [SUM_BITS-1:0] sum, logic bit8);
    logic [5:0] value;
    value = ALPHA_TABLE[table_index(sum)];
    return bit8 ? ALPHA_BITS'(value) : ALPHA_BITS'({value, 2'b00});
  endfunction

  function automatic logic [BETA_BITS-1:0] beta_of(logic signed [SUM_BITS-1:0] sum, logic bit8);
    logic [4:0] value;
    value = BETA_TABLE[table_index(sum)];
    return bit8 ? BETA_BITS'(value) : BETA_BITS'({value, 2'b00});
  endfunction

  always_ff @(posedge clk) begin
    luma_on <= luma_on_3;
    chroma_on <= chroma_on_3;
    alpha_y <= alpha_of(alpha_sum_y_3, bit8_3);
    beta_y <= beta_of(beta_sum_y_3, bit8_3);
    alpha_cb <= alpha_of(alpha_sum_cb_3, bit8_3);
    beta_cb <= beta_of(beta_sum_cb_3, bit8_3);
    alpha_cr <= alpha_of(alpha_sum_cr_3, bit8_3);
    beta_cr <= beta_of(beta_sum_cr_3, bit8_3);
  end

endmodule
