module tb_sao #(
  parameter int LANES = 4
);
  import ilf_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic bit8;
  sao_param_t [LANES-1:0] param;
  logic [LANES-1:0] edge_ok;
  sample_t [LANES-1:0] p, a, b, q;
  logic [LANES-1:0] a_is_sign, b_is_sign;
  logic [LANES-1:0][1:0] a_sign, b_sign;

  ilf_sao #(.LANES(LANES)) u_dut (.*);

  // VECTORS
  typedef struct {
    logic bit8;
    sao_param_t param;
    logic edge_ok;
    sample_t p;
    sample_t a;
    sample_t b;
    logic a_is_sign;
    logic [1:0] a_sign;
    logic b_is_sign;
    logic [1:0] b_sign;
    sample_t q;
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
    vector_t v;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors=");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h\n",
                       v.bit8, v.param, v.edge_ok, v.p, v.a, v.b, v.a_is_sign, v.a_sign, v.b_is_sign, v.b_sign, v.q);
      if (fields == 11)
        vectors.push_back(v);
    end
    $fclose(handle);

    latency = u_dut.LATENCY;
    cycles = vectors.size() / LANES;
    errors = 0;
    for (int cycle = 0; cycle < cycles + latency - 1; cycle++) begin
      if (cycle < cycles) begin
        bit8 = vectors[cycle * LANES].bit8;
        for (int lane = 0; lane < LANES; lane++) begin
          v = vectors[cycle * LANES + lane];
          if (v.bit8 !== bit8)
            $fatal(1, "sao vectors mix depths within one cycle");
          param[lane] = v.param;
          edge_ok[lane] = v.edge_ok;
          p[lane] = v.p;
          a[lane] = v.a;
          b[lane] = v.b;
          a_is_sign[lane] = v.a_is_sign;
          a_sign[lane] = v.a_sign;
          b_is_sign[lane] = v.b_is_sign;
          b_sign[lane] = v.b_sign;
        end
      end
      @(posedge clk);
      @(negedge clk);
      if (cycle - latency + 1 >= 0) begin
        first = (cycle - latency + 1) * LANES;
        for (int lane = 0; lane < LANES; lane++) begin
          v = vectors[first + lane];
          if (q[lane] !== v.q) begin
            errors++;
            if (errors <= 10)
              $display("sao vector %0d: kind %0d p %0d a %0d b %0d got %0d, expected %0d", first + lane,
                       v.param.kind, v.p, v.a, v.b, q[lane], v.q);
          end
        end
      end
    end
    $display("RESULT ilf_sao LANES=%0d vectors=%0d errors=%0d %s", LANES, cycles * LANES, errors,
             (errors == 0 && cycles > 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
