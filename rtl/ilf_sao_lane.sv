// Sample adaptive offset of one sample.
module ilf_sao_lane import ilf_pkg::*; (
  input logic clk,
  input logic bit8,
  input sao_param_t param,
  input logic edge_ok,
  input sample_t p,
  input sample_t a,
  input sample_t b,
  input logic a_is_sign,
  input logic [1:0] a_sign,
  input logic b_is_sign,
  input logic [1:0] b_sign,
  output sample_t q
);

  localparam int LATENCY = 2;

  // CLASSIFY
  // Band and edge classes follow the AVS3 video standard (T/AI 109.2), sample adaptive offset clause.
  logic is_band;
  logic is_edge;
  logic [1:0] sign_a;
  logic [1:0] sign_b;
  logic a_plus;
  logic a_minus;
  logic b_plus;
  logic b_minus;
  logic [4:0] band;
  logic [4:0] band_position;           // band counted from the first band
  logic band_hit;
  logic edge_hit;
  logic [1:0] edge_class;
  logic [1:0] offset_index;
  logic apply;

  always_comb begin
    is_band = param.kind == SAO_BAND;
    is_edge = param.kind >= SAO_EO_0 && param.kind <= SAO_EO_45;
    sign_a = a_is_sign ? a_sign : sao_sign(p, a);
    sign_b = b_is_sign ? b_sign : sao_sign(p, b);
    a_plus = sign_a == SIGN_PLUS;
    a_minus = sign_a == SIGN_MINUS;
    b_plus = sign_b == SIGN_PLUS;
    b_minus = sign_b == SIGN_MINUS;

    band = bit8 ? p[7:3] : p[9:5];
    band_position = band - param.band;
    band_hit = band_position[4:2] == 3'd0;

    edge_hit = 1'b1;
    edge_class = 2'd0;
    if (a_minus && b_minus)
      edge_class = 2'd0;
    else if ((a_minus && !b_plus) || (b_minus && !a_plus))
      edge_class = 2'd1;
    else if (a_plus && b_plus)
      edge_class = 2'd3;
    else if ((a_plus && !b_minus) || (b_plus && !a_minus))
      edge_class = 2'd2;
    else
      edge_hit = 1'b0;

    offset_index = is_band ? band_position[1:0] : edge_class;
    apply = (is_band && band_hit) || (is_edge && edge_ok && edge_hit);
  end

  logic bit8_1;
  logic apply_1;
  sample_t p_1;
  logic signed [4:0] offset_1;

  always_ff @(posedge clk) begin
    bit8_1 <= bit8;
    apply_1 <= apply;
    p_1 <= p;
    offset_1 <= param.offset[offset_index];
  end

  // OFFSET AND CLIP
  logic signed [SAMPLE_BITS+1:0] sum;
  logic signed [SAMPLE_BITS+1:0] max_value;
  sample_t result;

  always_comb begin
    sum = $signed({2'b00, p_1}) + (SAMPLE_BITS+2)'(offset_1);
    max_value = bit8_1 ? 12'sd255 : 12'sd1023;
    if (!apply_1)
      result = p_1;
    else if (sum < 0)
      result = '0;
    else if (sum > max_value)
      result = max_value[SAMPLE_BITS-1:0];
    else
      result = sum[SAMPLE_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    q <= result;
  end

endmodule
