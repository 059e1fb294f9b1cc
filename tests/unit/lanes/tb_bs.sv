module tb_bs;
  import ilf_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  record_t p_rec, q_rec;
  logic horizontal, use_top_motion, edge_exists, chroma_grid;
  pic_cfg_t cfg;
  logic [1:0] luma_on, chroma_on;
  logic [ALPHA_BITS-1:0] alpha_y, alpha_cb, alpha_cr;
  logic [BETA_BITS-1:0] beta_y, beta_cb, beta_cr;

  ilf_bs u_dut (.*);

  // VECTORS
  typedef struct {
    record_t p_rec;
    record_t q_rec;
    logic horizontal;
    logic use_top_motion;
    logic edge_exists;
    logic chroma_grid;
    pic_cfg_t cfg;
    logic [1:0] luma_on;
    logic [1:0] chroma_on;
    logic [7:0] alpha_y, beta_y, alpha_cb, beta_cb, alpha_cr, beta_cr;
  } vector_t;

  vector_t vectors[$];

  initial begin
    string path;
    int handle;
    int fields;
    int errors;
    int latency;
    vector_t v;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors=");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       v.p_rec, v.q_rec, v.horizontal, v.use_top_motion, v.edge_exists, v.chroma_grid, v.cfg,
                       v.luma_on, v.chroma_on, v.alpha_y, v.beta_y, v.alpha_cb, v.beta_cb, v.alpha_cr, v.beta_cr);
      if (fields == 15)
        vectors.push_back(v);
    end
    $fclose(handle);

    latency = u_dut.LATENCY;
    errors = 0;
    for (int cycle = 0; cycle < vectors.size() + latency - 1; cycle++) begin
      if (cycle < vectors.size()) begin
        p_rec = vectors[cycle].p_rec;
        q_rec = vectors[cycle].q_rec;
        horizontal = vectors[cycle].horizontal;
        use_top_motion = vectors[cycle].use_top_motion;
        edge_exists = vectors[cycle].edge_exists;
        chroma_grid = vectors[cycle].chroma_grid;
        cfg = vectors[cycle].cfg;
      end
      @(posedge clk);
      @(negedge clk);
      if (cycle - latency + 1 >= 0) begin
        v = vectors[cycle - latency + 1];
        if (luma_on !== v.luma_on || chroma_on !== v.chroma_on
            || alpha_y !== v.alpha_y || beta_y !== 7'(v.beta_y)
            || alpha_cb !== v.alpha_cb || beta_cb !== 7'(v.beta_cb)
            || alpha_cr !== v.alpha_cr || beta_cr !== 7'(v.beta_cr)) begin
          errors++;
          if (errors <= 10)
            $display("bs vector %0d: got on %b/%b y %0d/%0d cb %0d/%0d cr %0d/%0d, expected %b/%b y %0d/%0d cb %0d/%0d cr %0d/%0d",
                     cycle - latency + 1, luma_on, chroma_on, alpha_y, beta_y, alpha_cb, beta_cb, alpha_cr, beta_cr,
                     v.luma_on, v.chroma_on, v.alpha_y, v.beta_y, v.alpha_cb, v.beta_cb, v.alpha_cr, v.beta_cr);
        end
      end
    end
    $display("RESULT ilf_bs vectors=%0d errors=%0d %s", vectors.size(), errors,
             (errors == 0 && vectors.size() > 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
