// Sample adaptive offset lanes.
module ilf_sao import ilf_pkg::*; #(
  parameter int LANES = 4
) (
  input logic clk,
  input logic bit8,
  input sao_param_t [LANES-1:0] param,
  input logic [LANES-1:0] edge_ok,
  input sample_t [LANES-1:0] p,
  input sample_t [LANES-1:0] a,
  input sample_t [LANES-1:0] b,
  input logic [LANES-1:0] a_is_sign,
  input logic [LANES-1:0][1:0] a_sign,
  input logic [LANES-1:0] b_is_sign,
  input logic [LANES-1:0][1:0] b_sign,
  output sample_t [LANES-1:0] q
);

  localparam int LATENCY = 2;

  if (LANES < 3 || LANES > 6) begin : g_lanes_check
    $error("ilf_sao: LANES must be 3 to 6");
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ilf_sao_lane u_lane (
      .clk(clk),
      .bit8(bit8),
      .param(param[lane]),
      .edge_ok(edge_ok[lane]),
      .p(p[lane]),
      .a(a[lane]),
      .b(b[lane]),
      .a_is_sign(a_is_sign[lane]),
      .a_sign(a_sign[lane]),
      .b_is_sign(b_is_sign[lane]),
      .b_sign(b_sign[lane]),
      .q(q[lane])
    );
  end

endmodule
