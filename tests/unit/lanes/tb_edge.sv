module tb_edge #(
  parameter int LANES = 4
);
  import ilf_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [LANES-1:0] chroma;
  logic [LANES-1:0] on;
  sample_t [LANES-1:0][7:0] line_in;
  logic [LANES-1:0][ALPHA_BITS-1:0] alpha;
  logic [LANES-1:0][BETA_BITS-1:0] beta;
  sample_t [LANES-1:0][7:0] line_out;

  ilf_edge #(.LANES(LANES)) u_dut (.*);

  // VECTORS
  typedef struct {
    logic chroma;
    logic on;
    sample_t [7:0] line_in;
    logic [7:0] alpha;
    logic [7:0] beta;
    sample_t [7:0] line_out;
  } vector_t;

  vector_t vectors[$];

  initial begin
    string path;
    int handle;
    int fields;
    int errors;
    int latency;
    int cycles;
    int first;
    int in0, in1, in2, in3, in4, in5, in6, in7;
    int out0, out1, out2, out3, out4, out5, out6, out7;
    vector_t v;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors=");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       v.chroma, v.on, in0, in1, in2, in3, in4, in5, in6, in7, v.alpha, v.beta,
                       out0, out1, out2, out3, out4, out5, out6, out7);
      v.line_in = {10'(in7), 10'(in6), 10'(in5), 10'(in4), 10'(in3), 10'(in2), 10'(in1), 10'(in0)};
      v.line_out = {10'(out7), 10'(out6), 10'(out5), 10'(out4), 10'(out3), 10'(out2), 10'(out1), 10'(out0)};
      if (fields == 20)
        vectors.push_back(v);
    end
    $fclose(handle);

    latency = u_dut.LATENCY;
    cycles = vectors.size() / LANES;
    errors = 0;
    for (int cycle = 0; cycle < cycles + latency - 1; cycle++) begin
      if (cycle < cycles) begin
        for (int lane = 0; lane < LANES; lane++) begin
          v = vectors[cycle * LANES + lane];
          chroma[lane] = v.chroma;
          on[lane] = v.on;
          line_in[lane] = v.line_in;
          alpha[lane] = v.alpha;
          beta[lane] = 7'(v.beta);
        end
      end
      @(posedge clk);
      @(negedge clk);
      if (cycle - latency + 1 >= 0) begin
        first = (cycle - latency + 1) * LANES;
        for (int lane = 0; lane < LANES; lane++) begin
          v = vectors[first + lane];
          if (line_out[lane] !== v.line_out) begin
            errors++;
            if (errors <= 10)
              $display("edge vector %0d (%s): got %h, expected %h", first + lane, v.chroma ? "chroma" : "luma",
                       line_out[lane], v.line_out);
          end
        end
      end
    end
    $display("RESULT ilf_edge LANES=%0d vectors=%0d errors=%0d %s", LANES, cycles * LANES, errors,
             (errors == 0 && cycles > 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
