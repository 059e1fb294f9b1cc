// Deblocking of one chroma line across an edge.
module ilf_edge_chroma_lane import ilf_pkg::*; (
  input logic clk,
  input logic on,
  input sample_t [7:0] line_in,
  input logic [ALPHA_BITS-1:0] alpha,
  input logic [BETA_BITS-1:0] beta,
  output logic [1:0] changed,          // [0] L0 and R0, [1] L1 and R1
  output sample_t [3:0] inner_out      // L1, L0, R0, R1 at positions 2 to 5
);

  localparam int LATENCY = 2;

  // Positions 0 and 7 carry luma only.
  logic [15:0] l2, l1, l0, r0, r1, r2;   // zero-extended for the filter sums

  always_comb begin
    l2 = 16'(line_in[1]);
    l1 = 16'(line_in[2]);
    l0 = 16'(line_in[3]);
    r0 = 16'(line_in[4]);
    r1 = 16'(line_in[5]);
    r2 = 16'(line_in[6]);
  end

  // SAMPLE DECISIONS
  logic [ALPHA_BITS-1:0] beta_wide;
  logic [ALPHA_BITS-1:0] flat_limit;   // beta / 4 + 1, for the inclusive tests
  logic l_near, r_near, l_far, r_far;
  logic l_flat, r_flat;
  logic across;

  always_comb begin
    beta_wide = ALPHA_BITS'(beta);
    flat_limit = ALPHA_BITS'(beta[BETA_BITS-1:2]) + 1'b1;
    l_near = within_limit(l1, l0, beta_wide);
    r_near = within_limit(r0, r1, beta_wide);
    l_far = within_limit(l2, l0, beta_wide);
    r_far = within_limit(r2, r0, beta_wide);
    l_flat = within_limit(l1, l0, flat_limit);
    r_flat = within_limit(r0, r1, flat_limit);
    across = within_limit(r0, l0, alpha);
  end

  // FILTER CANDIDATES
  // The sums follow the AVS3 video standard (T/AI 109.2), deblocking filter clause.
  logic [15:0] weak_l0, weak_r0;
  logic [15:0] strong_l1, strong_r1;

  always_comb begin
    weak_l0 = l1 * 16'd3 + l0 * 16'd10 + r0 * 16'd3 + 16'd8;
    weak_r0 = r1 * 16'd3 + r0 * 16'd10 + l0 * 16'd3 + 16'd8;
    strong_l1 = l2 * 16'd3 + l1 * 16'd8 + l0 * 16'd3 + r0 * 16'd2 + 16'd8;
    strong_r1 = r2 * 16'd3 + r1 * 16'd8 + r0 * 16'd3 + l0 * 16'd2 + 16'd8;
  end

  logic on_1;
  logic weak_1;
  logic strong_1;
  sample_t weak_l0_1, weak_r0_1;
  sample_t strong_l1_1, strong_r1_1;

  always_ff @(posedge clk) begin
    on_1 <= on;
    weak_1 <= l_near && r_near;
    strong_1 <= l_far && r_far && r_flat && l_flat && across;
    weak_l0_1 <= weak_l0[13:4];
    weak_r0_1 <= weak_r0[13:4];
    strong_l1_1 <= strong_l1[13:4];
    strong_r1_1 <= strong_r1[13:4];
  end

  // SELECT
  // Only the changed samples leave the lane. The rest of a chroma line comes out of the luma lane,
  // which is off for it and passes the line through.
  always_ff @(posedge clk) begin
    changed <= {on_1 && weak_1 && strong_1, on_1 && weak_1};
    inner_out <= {strong_r1_1, weak_r0_1, weak_l0_1, strong_l1_1};
  end

endmodule
