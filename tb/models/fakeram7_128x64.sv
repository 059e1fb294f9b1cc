// Simulation model of fakeram7_128x64 in which a write replaces the stored word and one read bit can be held at 1.
module fakeram7_128x64 (
  output logic [63:0]  rd_out,
  input  logic [6:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [128];
  logic [63:0] stuck = '0;          // read bits held at 1

  // FAULT INJECTION
  // +bist_fault=NAME holds bit 0 of every read at 1 in the macro under the instance NAME.
  initial begin
    string name;
    string path;
    path = $sformatf("%m.");
    if ($value$plusargs("bist_fault=%s", name))
      for (int i = 0; i + name.len() + 2 <= path.len(); i++)
        if (path.substr(i, i + name.len() + 1) == {".", name, "."})
          stuck[0] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in] | stuck;
    end
  end

endmodule
