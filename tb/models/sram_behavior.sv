// Single-port memory behind the macro models, with the faults of the BIST runs.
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

  localparam int ADDR_BITS = $clog2(WORDS);
  localparam int MIDDLE = WIDTH / 2;     // data bit of the cell faults

  import bist_fault_pkg::*;

  logic [WIDTH-1:0] mem [WORDS];

  // FAULT SELECTION
  // The testbench changes the choice between BIST sessions. It is taken at the next clock edge,
  // ahead of that edge's access.
  string path;
  int unsigned serial_seen = 0;
  kind_t fault = NONE;
  logic [ADDR_BITS-1:0] fault_word = '0;
  logic [ADDR_BITS-1:0] fault_next = '0;  // the word above fault_word

  initial path = $sformatf("%m");

  // ACCESS
  always @(posedge clk) begin
    if (bist_fault_pkg::serial != serial_seen) begin
      serial_seen = bist_fault_pkg::serial;
      fault = bist_fault_pkg::kind_at(path);
      fault_word = ADDR_BITS'(bist_fault_pkg::word);
      fault_next = fault_word + 1'b1;
    end

    if (ce) begin
      if (fault == NONE) begin
        if (we)
          mem[addr] <= wdata;
        rdata <= mem[addr];
      end else begin : faulty
        logic [ADDR_BITS-1:0] location;
        logic [WIDTH-1:0] stored;
        logic [WIDTH-1:0] written;

        location = (fault == ADDRESS && addr == fault_next) ? fault_word : addr;
        stored = mem[location];
        if (we) begin
          written = wdata;
          if (fault == TRANSITION && location == fault_word && !stored[MIDDLE])
            written[MIDDLE] = 1'b0;
          if (fault == COUPLING && location == fault_word && !stored[MIDDLE] && wdata[MIDDLE])
            mem[fault_next][MIDDLE] <= 1'b1;
          mem[location] <= written;
        end
        if (location == fault_word && fault == STUCK_AT_0)
          stored[MIDDLE] = 1'b0;
        if (location == fault_word && fault == STUCK_AT_1)
          stored[MIDDLE] = 1'b1;
        rdata <= stored;
      end
    end
  end

endmodule
