// Single-port memory behind the macro models, with the fault injection of the BIST runs.
module sram_behavior #(
  parameter int WIDTH = 128,
  parameter int WORDS = 256
) (
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata
);

  logic [WIDTH-1:0] mem [WORDS];
  logic [WIDTH-1:0] stuck = '0;      // read bits held at 1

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
    if (ce) begin
      if (we)
        mem[addr] <= wdata;
      rdata <= mem[addr] | stuck;
    end
  end

endmodule
