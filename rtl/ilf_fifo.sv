// Pointer FIFO of the link buffers.
module ilf_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter bit REGISTERED_READY = 1'b0   // ready from a register, for links taken through port registers
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     hold,   // holds ready low
  output logic                     ready,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  output logic                     valid,
  input  logic                     pop,
  output logic [WIDTH-1:0]         pop_data,
  output logic [$clog2(DEPTH)-1:0] write_ptr,
  output logic [$clog2(DEPTH)-1:0] read_ptr
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // STORAGE
  logic [WIDTH-1:0]      entries [DEPTH];
  logic [DEPTH-1:0]      entry_load;
  logic [POINTER_BITS:0] count;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [WIDTH-1:0] entry;

    assign entry_load[index] = push && write_ptr == POINTER_BITS'(index);
    assign entries[index] = entry;

    if (WIDTH >= 8) begin : g_gated
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk     (clk),
        .en      (entry_load[index]),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= push_data;
      end
    end else begin : g_held
      always_ff @(posedge clk) begin
        if (entry_load[index])
          entry <= push_data;
      end
    end
  end

  assign valid = count != '0;
  assign pop_data = entries[read_ptr];

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // READY
  if (REGISTERED_READY) begin : g_claim
    // A beat taken on the link is pushed only a cycle later, so every cycle with ready high claims a
    // slot. The pop is left out to keep the reader off this path.
    logic [POINTER_BITS+1:0] claimed;

    assign claimed = (POINTER_BITS+2)'(count) + (POINTER_BITS+2)'(push) + (POINTER_BITS+2)'(ready);

    always_ff @(posedge clk) begin
      if (rst)
        ready <= 1'b0;
      else
        ready <= ~hold & (claimed < (POINTER_BITS+2)'(DEPTH));
    end
  end else begin : g_not_full
    assign ready = ~hold & (count != (POINTER_BITS+1)'(DEPTH));
  end

endmodule
