// Deblocking of one luma line across an edge.
module ilf_edge_luma_lane import ilf_pkg::*; (
  input logic clk,
  input logic on,
  input sample_t [7:0] line_in,
  input logic [ALPHA_BITS-1:0] alpha,
  input logic [BETA_BITS-1:0] beta,
  output sample_t [7:0] line_out
);

  localparam int LATENCY = 2;

  logic [15:0] l3, l2, l1, l0, r0, r1, r2, r3;   // zero-extended for the filter sums

  always_comb begin
    l3 = 16'(line_in[0]);
    l2 = 16'(line_in[1]);
    l1 = 16'(line_in[2]);
    l0 = 16'(line_in[3]);
    r0 = 16'(line_in[4]);
    r1 = 16'(line_in[5]);
    r2 = 16'(line_in[6]);
    r3 = 16'(line_in[7]);
  end

  // SAMPLE DECISIONS
  logic [ALPHA_BITS-1:0] beta_wide;
  logic [ALPHA_BITS-1:0] flat_limit;   // beta / 4 + 1, for the inclusive tests
  logic l_near, l_far, r_near, r_far;
  logic l_flat, r_flat;
  logic across;
  logic middle;
  logic l_same, r_same;

  always_comb begin
    beta_wide = ALPHA_BITS'(beta);
    flat_limit = ALPHA_BITS'(beta[BETA_BITS-1:2]) + 1'b1;
    l_near = within_limit(l1, l0, beta_wide);
    l_far = within_limit(l2, l0, beta_wide);
    r_near = within_limit(r0, r1, beta_wide);
    r_far = within_limit(r0, r2, beta_wide);
    l_flat = within_limit(l0, l1, flat_limit);
    r_flat = within_limit(r0, r1, flat_limit);
    across = within_limit(r0, l0, alpha);
    middle = within_limit(l1, r1, beta_wide);
    l_same = l0 == l1;
    r_same = r0 == r1;
  end

  // FILTER CANDIDATES
  // The sums follow the AVS3 video standard (T/AI 109.2), deblocking filter clause.
  logic [15:0] s4_l2, s4_l1, s4_l0, s4_r0, s4_r1, s4_r2;
  logic [15:0] s3_l1, s3_l0, s3_r0, s3_r1;
  logic [15:0] s2_l0, s2_r0;
  logic [15:0] s1_l0, s1_r0;

  always_comb begin
    s4_l2 = (l3 + l2 + l1) * 16'd2 + l0 + r0 + 16'd4;
    s4_l1 = (l2 + l0 + l1) * 16'd4 + l1 + r0 * 16'd3 + 16'd8;
    s4_l0 = (l2 + r1) * 16'd3 + (l1 + l0 + r0) * 16'd8 + l0 * 16'd2 + 16'd16;
    s4_r0 = (r2 + l1) * 16'd3 + (r1 + r0 + l0) * 16'd8 + r0 * 16'd2 + 16'd16;
    s4_r1 = (r2 + r1 + r0) * 16'd4 + r1 + l0 * 16'd3 + 16'd8;
    s4_r2 = (r3 + r2 + r1) * 16'd2 + r0 + l0 + 16'd4;

    s3_l1 = l2 * 16'd3 + l1 * 16'd8 + l0 * 16'd4 + r0 + 16'd8;
    s3_l0 = l2 + l1 * 16'd4 + l0 * 16'd6 + r0 * 16'd4 + r1 + 16'd8;
    s3_r0 = l1 + l0 * 16'd4 + r0 * 16'd6 + r1 * 16'd4 + r2 + 16'd8;
    s3_r1 = r2 * 16'd3 + r1 * 16'd8 + r0 * 16'd4 + l0 + 16'd8;

    s2_l0 = l1 * 16'd3 + l0 * 16'd10 + r0 * 16'd3 + 16'd8;
    s2_r0 = l0 * 16'd3 + r0 * 16'd10 + r1 * 16'd3 + 16'd8;

    s1_l0 = l0 * 16'd3 + r0 + 16'd2;
    s1_r0 = r0 * 16'd3 + l0 + 16'd2;
  end

  logic on_1;
  sample_t [7:0] line_1;
  logic l_near_1, l_far_1, r_near_1, r_far_1;
  logic l_flat_1, r_flat_1, across_1, middle_1, l_same_1, r_same_1;
  sample_t s4_l2_1, s4_l1_1, s4_l0_1, s4_r0_1, s4_r1_1, s4_r2_1;
  sample_t s3_l1_1, s3_l0_1, s3_r0_1, s3_r1_1;
  sample_t s2_l0_1, s2_r0_1;
  sample_t s1_l0_1, s1_r0_1;

  always_ff @(posedge clk) begin
    on_1 <= on;
    line_1 <= line_in;
    l_near_1 <= l_near;
    l_far_1 <= l_far;
    r_near_1 <= r_near;
    r_far_1 <= r_far;
    l_flat_1 <= l_flat;
    r_flat_1 <= r_flat;
    across_1 <= across;
    middle_1 <= middle;
    l_same_1 <= l_same;
    r_same_1 <= r_same;
    s4_l2_1 <= s4_l2[12:3];
    s4_l1_1 <= s4_l1[13:4];
    s4_l0_1 <= s4_l0[14:5];
    s4_r0_1 <= s4_r0[14:5];
    s4_r1_1 <= s4_r1[13:4];
    s4_r2_1 <= s4_r2[12:3];
    s3_l1_1 <= s3_l1[13:4];
    s3_l0_1 <= s3_l0[13:4];
    s3_r0_1 <= s3_r0[13:4];
    s3_r1_1 <= s3_r1[13:4];
    s2_l0_1 <= s2_l0[13:4];
    s2_r0_1 <= s2_r0[13:4];
    s1_l0_1 <= s1_l0[11:2];
    s1_r0_1 <= s1_r0[11:2];
  end

  // FILTER STRENGTH
  logic [1:0] left_flatness;
  logic [1:0] right_flatness;
  logic [2:0] flatness;
  logic [2:0] strength;

  always_comb begin
    left_flatness = {l_near_1, l_far_1};
    right_flatness = {r_near_1, r_far_1};
    flatness = left_flatness + right_flatness;
    case (flatness)
      3'd6: strength = (r_flat_1 && l_flat_1 && across_1) ? 3'd4 : 3'd3;
      3'd5: strength = (r_same_1 && l_same_1) ? 3'd3 : 3'd2;
      3'd4: strength = (left_flatness == 2'd2) ? 3'd2 : 3'd1;
      3'd3: strength = middle_1 ? 3'd1 : 3'd0;
      default: strength = 3'd0;
    endcase
    if (!on_1)
      strength = 3'd0;
  end

  // SELECT
  sample_t [7:0] filtered;

  always_comb begin
    filtered = line_1;
    case (strength)
      3'd4: begin
        filtered[1] = s4_l2_1;
        filtered[2] = s4_l1_1;
        filtered[3] = s4_l0_1;
        filtered[4] = s4_r0_1;
        filtered[5] = s4_r1_1;
        filtered[6] = s4_r2_1;
      end
      3'd3: begin
        filtered[2] = s3_l1_1;
        filtered[3] = s3_l0_1;
        filtered[4] = s3_r0_1;
        filtered[5] = s3_r1_1;
      end
      3'd2: begin
        filtered[3] = s2_l0_1;
        filtered[4] = s2_r0_1;
      end
      3'd1: begin
        filtered[3] = s1_l0_1;
        filtered[4] = s1_r0_1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    line_out <= filtered;
  end

endmodule
