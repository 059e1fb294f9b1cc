// Line-buffer addressing, read alignment and write assembly, and the row stores in the chroma spare words.
module ilf_linebuf import ilf_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [9:0] ux,
  input  logic start,                        // first cycle of a step, ux valid
  input  logic start_read,                   // with start: the step reads
  input  logic start_write,                  // with start: the step writes
  input  logic read,                         // read op, at least one cycle after start
  input  logic write,                        // write ops, three cycles in a row
  input  logic [1:0] write_slot,             // 0, 1, 2 in those cycles
  input  logic flush_right,
  input  logic [7:0][41:0] luma_entry,       // columns 8ux-5 .. 8ux+2
  input  logic [1:0][3:0][31:0] chroma_entry, // [component] columns 4ux-4 .. 4ux-1
  output logic [8:0][41:0] luma_column,      // columns 8ux-5 .. 8ux+3, from three cycles after read
  output logic [1:0][7:0][31:0] chroma_column, // [component] columns 4ux-6 .. 4ux+1, two cycles after read

  input  logic [4:0] store_slot,             // row-store slot, the step's lx
  input  logic store_read,                   // read op of the whole slot
  input  logic store_write,                  // write op of word store_index
  input  logic [2:0] store_index,
  input  logic [127:0] store_word,
  output logic [6:0][127:0] store_data,      // words of the slot, two cycles after store_read

  output logic [9:0] lbl_ce,
  output logic [9:0] lbl_we,
  output logic [9:0][7:0] lbl_addr,
  output logic [9:0][127:0] lbl_wdata,
  input  logic [9:0][127:0] lbl_rdata,
  output logic [7:0] lbc_ce,
  output logic [7:0] lbc_we,
  output logic [7:0][7:0] lbc_addr,
  output logic [7:0][127:0] lbc_wdata,
  input  logic [7:0][127:0] lbc_rdata
);

  // LUMA WORD OF COLUMN 8ux-5
  // Column 8ux-5 = 3 w0 + o lies in macro w0 mod 10 at address w0 / 10. The steps of a CTU row's first
  // unit row (and of its last) come in the order ux = 0, 1, 2 .., so each kind keeps a running word
  // position that moves on by eight columns per step, and no division is needed.
  typedef struct packed {
    logic signed [12:0] word;          // w0, -2 at ux = 0
    logic [1:0] offset;                // o
    logic [3:0] macro;                 // w0 mod 10
    logic [8:0] address;               // w0 / 10, rounded down
  } position_t;

  localparam position_t FIRST_POSITION = '{word: -13'sd2, offset: 2'd1, macro: 4'd8, address: 9'h1ff};

  function automatic position_t next_position(position_t p);
    position_t n;
    logic [1:0] step;
    logic [4:0] macro_sum;
    step = p.offset == 2'd0 ? 2'd2 : 2'd3;
    n.word = p.word + $signed({11'b0, step});
    n.offset = p.offset == 2'd0 ? 2'd2 : p.offset - 2'd1;
    macro_sum = 5'(p.macro) + 5'(step);
    n.macro = macro_sum >= 5'd10 ? 4'(macro_sum - 5'd10) : macro_sum[3:0];
    n.address = macro_sum >= 5'd10 ? p.address + 9'd1 : p.address;
    return n;
  endfunction

  position_t read_position;            // next step of a first unit row
  position_t write_position;           // next step of a last unit row
  position_t position;
  position_t start_position;
  logic [9:0] ux_1;
  logic signed [12:0] first_word;
  logic [1:0] offset;
  logic [8:0] base_address;
  logic [3:0] base_macro;
  logic start_clk;
  logic read_position_load;
  logic read_position_clk;
  logic write_position_load;
  logic write_position_clk;

  always_comb begin
    if (ux == 10'd0)
      start_position = FIRST_POSITION;
    else if (start_write)
      start_position = write_position;
    else
      start_position = read_position;
  end

  assign read_position_load = start && start_read;
  assign write_position_load = start && start_write;

  clock_gate u_start_gate (
    .clk(clk),
    .en(start),
    .test_en(scan_en),
    .gclk(start_clk)
  );

  clock_gate u_read_position_gate (
    .clk(clk),
    .en(read_position_load),
    .test_en(scan_en),
    .gclk(read_position_clk)
  );

  clock_gate u_write_position_gate (
    .clk(clk),
    .en(write_position_load),
    .test_en(scan_en),
    .gclk(write_position_clk)
  );

  always_ff @(posedge start_clk) begin
    ux_1 <= ux;
    position <= start_position;
  end

  always_ff @(posedge read_position_clk) begin
    read_position <= next_position(start_position);
  end

  always_ff @(posedge write_position_clk) begin
    write_position <= next_position(start_position);
  end

  assign first_word = position.word;
  assign offset = position.offset;
  assign base_macro = position.macro;
  assign base_address = position.address;

  // Slot s holds word w0 + s. Each macro takes the slot that maps onto it, if any.
  logic [9:0][1:0] macro_slot;
  logic [9:0] macro_used;
  logic [9:0][7:0] macro_address;

  always_comb begin
    for (int m = 0; m < 10; m++) begin
      logic [3:0] distance;
      logic signed [12:0] word;
      distance = 4'(m) >= base_macro ? 4'(m) - base_macro : 4'(m) + 4'd10 - base_macro;
      word = first_word + $signed({9'b0, distance});
      macro_slot[m] = distance[1:0];
      macro_used[m] = distance < 4'd4 && !word[12];
      macro_address[m] = 8'(base_address + (4'(m) < base_macro ? 9'd1 : 9'd0));
    end
  end

  // LUMA WRITE ASSEMBLY
  // One word is written in each of the three write cycles, so all macros share one data register.
  logic [1:0][41:0] held;                  // columns below 8ux-5 still waiting for their word
  logic [11:0][41:0] entry;                // columns 3 w0 .. 3 w0 + 11
  logic write_wanted;
  logic [125:0] write_word;

  always_comb begin
    for (int n = 0; n < 12; n++) begin
      if (n < 32'(offset))
        entry[n] = held[n % 2];
      else if (n - 32'(offset) < 8)
        entry[n] = luma_entry[(n - 32'(offset)) % 8];
      else
        entry[n] = '0;
    end
    write_wanted = 3 * 32'(write_slot) <= 32'(offset) + 5
                && (!flush_right || 3 * 32'(write_slot) <= 32'(offset) + 4);
    write_word = entry[3 * write_slot +: 3];
  end

  // LUMA PORTS
  logic [3:0][3:0] slot_macro;
  logic [125:0] luma_wdata;
  logic held_load;
  logic held_clk;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [4:0] sum;
      sum = 5'(base_macro) + 5'(s);
      slot_macro[s] = sum >= 5'd10 ? 4'(sum - 5'd10) : sum[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lbl_ce <= '0;
    end else begin
      for (int m = 0; m < 10; m++)
        lbl_ce[m] <= (read || (write && write_wanted && macro_slot[m] == write_slot)) && macro_used[m];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 10; m++) begin
      lbl_we[m] <= write;
      lbl_addr[m] <= macro_address[m];
    end
    luma_wdata <= write_word;
  end

  assign held_load = write && write_slot == 2'd2;

  clock_gate u_held_gate (
    .clk(clk),
    .en(held_load),
    .test_en(scan_en),
    .gclk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= offset == 2'd0 ? entry[7:6] : entry[10:9];
  end

  always_comb begin
    for (int m = 0; m < 10; m++)
      lbl_wdata[m] = {2'b00, luma_wdata};
  end

  // LUMA READ ALIGNMENT
  logic [3:0][3:0] select_4;
  logic [3:0][3:0] select_5;
  logic [1:0] offset_4;
  logic [1:0] offset_5;
  logic [1:0] offset_6;
  logic [3:0][125:0] luma_slot;            // input register of the horizontal pass
  logic read_4;
  logic read_5;
  logic read_clk;                          // capture of the luma and chroma read data

  always_ff @(posedge clk) begin
    if (rst) begin
      read_4 <= 1'b0;
      read_5 <= 1'b0;
    end else begin
      read_4 <= read;
      read_5 <= read_4;
    end
  end

  always_ff @(posedge clk) begin
    select_4 <= slot_macro;
    select_5 <= select_4;
    offset_4 <= offset;
    offset_5 <= offset_4;
  end

  // Nothing is added to the read data path into luma_slot and chroma_column, because the read must
  // close in one cycle. Only the clock of these registers is gated.
  clock_gate u_read_gate (
    .clk(clk),
    .en(read_5),
    .test_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    offset_6 <= offset_5;
    for (int s = 0; s < 4; s++)
      luma_slot[s] <= lbl_rdata[select_5[s]][125:0];
  end

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      int n;
      n = j + 32'(offset_6);
      luma_column[j] = luma_slot[n / 3][42 * (n % 3) +: 42];
    end
  end

  // ROW-STORE WORDS
  // Slot s is words 7s .. 7s+6 of the spare area, word j in macro j mod 8 at address 240 + j / 8. The
  // seven words of a slot lie in seven different macros, so a slot is read in one op.
  logic [6:0] slot_base;                   // 7s
  logic [7:0] store_ce;
  logic [7:0][7:0] store_address;
  logic store_op;

  assign slot_base = 7'({store_slot, 3'b000} - {3'b000, store_slot});
  assign store_op = store_read || store_write;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [2:0] index;
      logic [6:0] word;
      index = 3'(m) + store_slot[2:0];     // word of the slot in macro m, none for 7
      word = slot_base + 7'(index);
      store_ce[m] = store_write ? index == store_index : index != 3'd7;
      store_address[m] = {4'b1111, word[6:3]};
    end
  end

  // CHROMA PORTS
  // Reads cover words 2ux-3 .. 2ux, writes words 2ux-2 and 2ux-1. All have the same alignment, so no
  // column shift is needed. The step schedule keeps row-store ops out of their cycles.
  logic signed [11:0] chroma_base;
  logic [3:0][2:0] chroma_select_4;
  logic [3:0][2:0] chroma_select_5;
  logic [127:0] chroma_wdata;
  logic [2:0] store_rotation;

  assign chroma_base = $signed({1'b0, ux_1, 1'b0}) - 12'sd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      lbc_ce <= '0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        logic [2:0] distance;
        logic signed [11:0] word;
        distance = 3'(m) - chroma_base[2:0];
        word = chroma_base + 12'(distance);
        lbc_ce[m] <= (distance < 3'd4 && word >= 0
                      && (read || (write && write_slot != 2'd2 && distance == 3'(write_slot) + 3'd1)))
                  || (store_op && store_ce[m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      logic [2:0] distance;
      logic signed [11:0] word;
      distance = 3'(m) - chroma_base[2:0];
      word = chroma_base + 12'(distance);
      lbc_we[m] <= write || store_write;
      lbc_addr[m] <= store_op ? store_address[m] : word[10:3];
    end
    if (store_write)
      chroma_wdata <= store_word;
    else if (write_slot == 2'd0)
      chroma_wdata <= {chroma_entry[1][1], chroma_entry[1][0], chroma_entry[0][1], chroma_entry[0][0]};
    else
      chroma_wdata <= {chroma_entry[1][3], chroma_entry[1][2], chroma_entry[0][3], chroma_entry[0][2]};
    for (int s = 0; s < 4; s++)
      chroma_select_4[s] <= chroma_base[2:0] + 3'(s);
    chroma_select_5 <= chroma_select_4;
    if (store_read)
      store_rotation <= store_slot[2:0];
  end

  always_comb begin
    for (int m = 0; m < 8; m++)
      lbc_wdata[m] = chroma_wdata;
  end

  always_ff @(posedge read_clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int comp = 0; comp < 2; comp++) begin
        chroma_column[comp][2 * s] <= lbc_rdata[chroma_select_5[s]][64 * comp +: 32];
        chroma_column[comp][2 * s + 1] <= lbc_rdata[chroma_select_5[s]][64 * comp + 32 +: 32];
      end
    end
  end

  // Word i of slot s comes from macro (i - s) mod 8.
  always_comb begin
    for (int i = 0; i < 7; i++)
      store_data[i] = lbc_rdata[3'(i) - store_rotation];
  end

endmodule
