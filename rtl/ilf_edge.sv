// Deblocking lanes for one filter pass.
module ilf_edge import ilf_pkg::*; #(
  parameter int LANES = 4
) (
  input logic clk,
  input logic [LANES-1:0] chroma,
  input logic [LANES-1:0] on,
  input sample_t [LANES-1:0][7:0] line_in,
  input logic [LANES-1:0][ALPHA_BITS-1:0] alpha,
  input logic [LANES-1:0][BETA_BITS-1:0] beta,
  output sample_t [LANES-1:0][7:0] line_out
);

  localparam int LATENCY = 2;

  if (LANES < 3 || LANES > 6) begin : g_lanes_check
    $error("ilf_edge: LANES must be 3 to 6");
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [LATENCY-1:0] chroma_delay;
    sample_t [7:0] luma_out;
    logic [1:0] chroma_changed;
    sample_t [3:0] chroma_inner;

    always_ff @(posedge clk) begin
      chroma_delay <= {chroma_delay[LATENCY-2:0], chroma[lane]};
    end

    ilf_edge_luma_lane u_luma (
      .clk(clk),
      .on(on[lane] && !chroma[lane]),
      .line_in(line_in[lane]),
      .alpha(alpha[lane]),
      .beta(beta[lane]),
      .line_out(luma_out)
    );

    ilf_edge_chroma_lane u_chroma (
      .clk(clk),
      .on(on[lane] && chroma[lane]),
      .line_in(line_in[lane]),
      .alpha(alpha[lane]),
      .beta(beta[lane]),
      .changed(chroma_changed),
      .inner_out(chroma_inner)
    );

    // The lane select sits after the lane registers and adds one mux to the output path.
    always_comb begin
      line_out[lane] = luma_out;
      if (chroma_delay[LATENCY-1] && chroma_changed[0]) begin
        line_out[lane][3] = chroma_inner[1];
        line_out[lane][4] = chroma_inner[2];
      end
      if (chroma_delay[LATENCY-1] && chroma_changed[1]) begin
        line_out[lane][2] = chroma_inner[0];
        line_out[lane][5] = chroma_inner[3];
      end
    end
  end

endmodule
