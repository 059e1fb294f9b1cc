// SAO pass of one step and assembly of its output beats.
module ilf_offset import ilf_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  pic_cfg_t cfg,

  // HANDOFF FROM THE DEBLOCKING STAGE
  input  logic hand_valid,
  output logic hand_ready,
  input  sample_t [9:0][9:0] window,
  input  sample_t [1:0][5:0][5:0] window_chroma,
  input  logic [7:0][1:0] top_sign,
  input  logic [7:0][1:0] left_sign,
  input  logic [1:0][3:0][1:0] top_sign_chroma,
  input  logic top_signs_on,
  input  logic left_signs_on,
  input  logic below_row_chroma,
  input  logic [9:0] hand_ux,
  input  logic [9:0] hand_uy,
  input  logic hand_flush_right,
  input  logic hand_flush_bottom,
  input  logic hand_last,
  input  sao_param_t [2:0] hand_own,
  input  sao_param_t [2:0] hand_below,
  input  sao_param_t hand_prev_own_y,

  output logic out_valid,
  input  logic out_ready,
  output logic [27:0] out_tag,
  output logic [159:0] out_data,
  output logic out_last,

  output logic idle,
  output logic blocked                 // waiting for room in the beat queue
);

  localparam int DEPTH = 4;            // beat queue, also the credit limit
  localparam int CYCLES = 24;          // four rows of four luma and two chroma cells

  // Beat cut modes
  localparam logic [2:0] CUT_NONE = 3'd0;
  localparam logic [2:0] CUT_LEFT = 3'd1;      // luma beat_cell at x = -1
  localparam logic [2:0] CUT_RIGHT = 3'd2;     // luma beat_cell at x = W-1
  localparam logic [2:0] CUT_TOP = 3'd3;       // chroma beat_cell at y = -3
  localparam logic [2:0] CUT_BOTTOM = 3'd4;    // chroma beat_cell at y = H/2-3

  // STEP WINDOW
  sample_t [9:0][9:0] win;
  sample_t [1:0][5:0][5:0] win_chroma;
  logic [7:0][1:0] tsign;
  logic [7:0][1:0] lsign;
  logic [1:0][3:0][1:0] tsign_chroma;
  logic tsign_on;
  logic lsign_on;
  logic below_on;
  logic [9:0] ux;
  logic [9:0] uy;
  logic flush_right;
  logic flush_bottom;
  logic last;
  sao_param_t [2:0] own;
  sao_param_t [2:0] below;
  sao_param_t prev_own_y;

  logic busy;
  logic [4:0] cycle;
  logic [2:0] beat_cell;
  logic [1:0] row;
  logic emit;
  logic advance;
  logic [2:0] reserved;
  logic pop;

  always_comb begin
    beat_cell = cycle[4:2];
    row = cycle[1:0];
    if (beat_cell[2])
      emit = ux != 10'd0;
    else
      emit = !(ux == 10'd0 && !beat_cell[0]) && !(uy == 10'd0 && !beat_cell[1]) && !(flush_bottom && beat_cell[1]);
    blocked = busy && row == 2'd0 && emit && reserved == 3'(DEPTH);
    advance = busy && !blocked;
  end

  // The last cycle is a fourth row, which never waits for room, so the next window can be taken in it.
  // hand_ready comes from a register because it enables every store of the deblocking stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      cycle <= 5'd0;
      hand_ready <= 1'b1;
    end else if (hand_valid && hand_ready) begin
      busy <= 1'b1;
      cycle <= 5'd0;
      hand_ready <= 1'b0;
    end else if (advance) begin
      if (cycle == 5'(CYCLES - 1))
        busy <= 1'b0;
      cycle <= cycle + 5'd1;
      hand_ready <= cycle == 5'(CYCLES - 1) || cycle == 5'(CYCLES - 2);
    end
  end

  // Window capture
  logic window_load;
  logic window_clk;

  assign window_load = hand_valid && hand_ready;

  clock_gate u_window_gate (
    .clk     (clk),
    .en      (window_load),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    win <= window;
    win_chroma <= window_chroma;
    tsign <= top_sign;
    lsign <= left_sign;
    tsign_chroma <= top_sign_chroma;
    tsign_on <= top_signs_on;
    lsign_on <= left_signs_on;
    below_on <= below_row_chroma;
    ux <= hand_ux;
    uy <= hand_uy;
    flush_right <= hand_flush_right;
    flush_bottom <= hand_flush_bottom;
    last <= hand_last;
    own <= hand_own;
    below <= hand_below;
    prev_own_y <= hand_prev_own_y;
  end

  // STAGE 1: STRIP OF THREE ROWS
  typedef struct packed {
    logic emit;
    logic push;                        // last row of the beat_cell
    logic [1:0] row;
    logic [27:0] tag;
    logic [2:0] cut;
    logic last;
  } control_t;

  sample_t [2:0][5:0] strip;
  sao_param_t [3:0] lane_param;
  logic [3:0] lane_top;                // upper neighbour given as a sign
  logic [3:0][1:0] lane_top_sign;
  logic lane_left;                     // lane 0: left neighbours given as a sign
  logic [1:0] lane_left_sign;
  logic [3:0] at_left;
  logic [3:0] at_right;
  logic [3:0] at_top;
  logic [3:0] at_bottom;
  control_t control_1;
  logic valid_1;

  logic [2:0] luma_row;                // S row of the strip centre, minus one in window rows
  logic half;
  logic [12:0] cell_x;
  logic [12:0] cell_y;

  always_comb begin
    half = beat_cell[0];
    luma_row = {beat_cell[1], row};
    cell_x = beat_cell[2] ? 13'({ux, 2'b00}) - 13'd4 : 13'({ux, 3'b000}) - 13'd5 + 13'({half, 2'b00});
    cell_y = beat_cell[2] ? 13'({uy, 2'b00}) - 13'd3 : 13'({uy, 3'b000}) - 13'd4 + 13'({beat_cell[1], 2'b00});
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_1 <= 1'b0;
    else
      valid_1 <= advance;
  end

  always_ff @(posedge clk) begin
    control_1.emit <= emit;
    control_1.push <= row == 2'd3;
    control_1.row <= row;
    control_1.last <= last && beat_cell == 3'd5;
    if (beat_cell[2]) begin
      for (int r = 0; r < 3; r++)
        strip[r] <= win_chroma[beat_cell[0]][32'(row) + r];
      for (int l = 0; l < 4; l++) begin
        lane_param[l] <= row == 2'd3 && below_on ? below[1 + beat_cell[0]] : own[1 + beat_cell[0]];
        lane_top[l] <= row == 2'd0 && tsign_on;
        lane_top_sign[l] <= tsign_chroma[beat_cell[0]][l];
        at_left[l] <= ux == 10'd1 && l == 0;
        at_right[l] <= flush_right && l == 3;
        at_top[l] <= uy == 10'd0 && row == 2'd3;
        at_bottom[l] <= flush_bottom && row == 2'd2;
      end
      lane_left <= 1'b0;
      control_1.tag <= {beat_cell[0] ? 2'd2 : 2'd1, cell_x, uy == 10'd0 ? 13'd0 : cell_y};
      control_1.cut <= uy == 10'd0 ? CUT_TOP : flush_bottom ? CUT_BOTTOM : CUT_NONE;
    end else begin
      for (int r = 0; r < 3; r++)
        strip[r] <= win[32'(luma_row) + r][4 * half +: 6];
      for (int l = 0; l < 4; l++) begin
        lane_param[l] <= !half && l == 0 && lsign_on ? prev_own_y : own[0];
        lane_top[l] <= luma_row == 3'd0 && tsign_on;
        lane_top_sign[l] <= tsign[4 * half + l];
        at_left[l] <= ux == 10'd0 && 4 * half + l == 5;
        at_right[l] <= flush_right && 4 * half + l == 4;
        at_top[l] <= uy == 10'd0 && luma_row == 3'd4;
        at_bottom[l] <= flush_bottom && luma_row == 3'd3;
      end
      lane_left <= !half && lsign_on;
      control_1.tag <= {2'd0, ux == 10'd0 && half ? 13'd0 : cell_x, cell_y};
      control_1.cut <= ux == 10'd0 && half ? CUT_LEFT : flush_right && half ? CUT_RIGHT : CUT_NONE;
    end
    lane_left_sign <= lsign[luma_row];
  end

  // STAGE 2: NEIGHBOURS OF EACH LANE
  sao_param_t [3:0] sao_param;
  logic [3:0] sao_edge_ok;
  sample_t [3:0] sao_p;
  sample_t [3:0] sao_a;
  sample_t [3:0] sao_b;
  logic [3:0] sao_a_is_sign;
  logic [3:0][1:0] sao_a_sign;
  logic [3:0] sao_b_is_sign;
  logic [3:0][1:0] sao_b_sign;
  sample_t [3:0] sao_q;
  control_t control_2;
  control_t control_3;
  control_t control_4;
  logic valid_2;
  logic valid_3;
  logic valid_4;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      logic [2:0] kind;
      logic vertical_top;
      kind = lane_param[l].kind;
      vertical_top = lane_top[l] && (kind == SAO_EO_90 || kind == SAO_EO_135 || kind == SAO_EO_45);
      sao_param[l] <= lane_param[l];
      sao_p[l] <= strip[1][l + 1];
      case (kind)
        SAO_EO_90: begin
          sao_a[l] <= strip[0][l + 1];
          sao_b[l] <= strip[2][l + 1];
          sao_edge_ok[l] <= !at_top[l] && !at_bottom[l];
        end
        SAO_EO_135: begin
          sao_a[l] <= strip[0][l];
          sao_b[l] <= strip[2][l + 2];
          sao_edge_ok[l] <= !at_left[l] && !at_right[l] && !at_top[l] && !at_bottom[l];
        end
        SAO_EO_45: begin
          sao_a[l] <= strip[0][l + 2];
          sao_b[l] <= strip[2][l];
          sao_edge_ok[l] <= !at_left[l] && !at_right[l] && !at_top[l] && !at_bottom[l];
        end
        default: begin
          sao_a[l] <= strip[1][l];
          sao_b[l] <= strip[1][l + 2];
          sao_edge_ok[l] <= !at_left[l] && !at_right[l];
        end
      endcase

      // The upper sign wins at the corner, where both stand for the same neighbour.
      sao_a_is_sign[l] <= vertical_top;
      sao_a_sign[l] <= lane_top_sign[l];
      sao_b_is_sign[l] <= 1'b0;
      sao_b_sign[l] <= lane_left_sign;
      if (l == 0 && lane_left) begin
        if (kind == SAO_EO_0 || (kind == SAO_EO_135 && !vertical_top)) begin
          sao_a_is_sign[l] <= 1'b1;
          sao_a_sign[l] <= lane_left_sign;
        end
        if (kind == SAO_EO_45)
          sao_b_is_sign[l] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    control_2 <= control_1;
    control_3 <= control_2;
    control_4 <= control_3;
  end

  ilf_sao #(.LANES(4)) u_sao (
    .clk(clk),
    .bit8(cfg.bit8),
    .param(sao_param),
    .edge_ok(sao_edge_ok),
    .p(sao_p),
    .a(sao_a),
    .b(sao_b),
    .a_is_sign(sao_a_is_sign),
    .a_sign(sao_a_sign),
    .b_is_sign(sao_b_is_sign),
    .b_sign(sao_b_sign),
    .q(sao_q)
  );

  // BEATS
  sample_t [3:0] cell_rows [3];
  sample_t [3:0][3:0] cell_full;
  sample_t [3:0][3:0] beat;
  logic push;

  // One bank per held row
  for (genvar r = 0; r < 3; r++) begin : g_cell_row
    sample_t [3:0] samples;
    logic row_load;
    logic row_clk;

    assign row_load = valid_4 && !control_4.push && control_4.row == 2'(r);

    clock_gate u_row_gate (
      .clk     (clk),
      .en      (row_load),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      samples <= sao_q;
    end

    assign cell_rows[r] = samples;
  end

  always_comb begin
    cell_full = {sao_q, cell_rows[2], cell_rows[1], cell_rows[0]};
    beat = '0;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        case (control_4.cut)
          CUT_LEFT:   beat[r][c] = c < 3 ? cell_full[r][(c + 1) % 4] : '0;
          CUT_RIGHT:  beat[r][c] = c == 0 ? cell_full[r][c] : '0;
          CUT_TOP:    beat[r][c] = r == 0 ? cell_full[3][c] : '0;
          CUT_BOTTOM: beat[r][c] = r < 3 ? cell_full[r][c] : '0;
          default:    beat[r][c] = cell_full[r][c];
        endcase
      end
    end
    push = valid_4 && control_4.push && control_4.emit;
  end

  // BEAT QUEUE
  logic [188:0] queue [DEPTH];
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;

  assign pop = out_valid && out_ready;
  assign out_valid = count != 3'd0;
  assign {out_last, out_tag, out_data} = queue[head];

  // One bank per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [188:0] entry;
    logic entry_load;
    logic entry_clk;

    assign entry_load = push && tail == 2'(e);

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_load),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {control_4.last, control_4.tag, beat};
    end

    assign queue[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      reserved <= 3'd0;
    end else begin
      if (push)
        tail <= tail + 2'd1;
      if (pop)
        head <= head + 2'd1;
      count <= count + 3'(push) - 3'(pop);
      reserved <= reserved + 3'(advance && row == 2'd0 && emit) - 3'(pop);
    end
  end

  assign idle = !busy && reserved == 3'd0;

endmodule
