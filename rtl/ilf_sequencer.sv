// Step order of the filtering core, with unit assembly and CTU parameters.
module ilf_sequencer import ilf_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic smp_valid,
  output logic smp_ready,
  input  logic [159:0] smp_data,

  input  logic side_valid,
  output logic side_ready,
  input  logic [1:0] side_kind,
  input  logic [93:0] side_payload,
  input  pic_cfg_t side_cfg,

  input  logic out_idle,
  input  logic core_empty,           // deblocking and offset stages hold nothing
  output logic pic_start,
  output pic_cfg_t cfg,

  // STEP TO THE DEBLOCKING STAGE
  input  logic engine_idle,
  output logic step_valid,
  input  logic step_take,
  output logic [9:0] step_ux,
  output logic [9:0] step_uy,
  output logic [4:0] step_lx,
  output logic [4:0] step_ly,
  output logic step_unit,
  output logic step_flush_right,
  output logic step_flush_bottom,
  output logic step_last,
  output logic step_not_left,        // CTU column above 0
  output logic step_not_top,         // CTU row above 0
  output logic step_last_column,
  output logic step_last_row,
  output sao_param_t [2:0] step_own,
  output sao_param_t [2:0] step_below,
  output sao_param_t step_prev_own_y,
  output sao_param_t step_prev_below_y,
  output record_t step_record,

  // UNIT SAMPLES, HELD UNTIL RELEASED
  output sample_t [7:0][7:0] unit_luma,        // [row][column]
  output sample_t [1:0][3:0][3:0] unit_chroma, // [component][row][column]
  input  logic unit_release,

  output logic unit_taken,
  output logic stall_in
);

  typedef enum logic [1:0] {
    WAIT_FIRST,
    HEAD_OWN,
    HEAD_BELOW,
    STEPS
  } state_t;

  state_t state;

  // PICTURE GEOMETRY
  logic [9:0] units_across;
  logic [9:0] units_down;
  logic [5:0] last_column;
  logic [5:0] last_row;
  logic [5:0] ctu_column;
  logic [5:0] ctu_row;
  logic [4:0] ctu_units_across;       // units of the current CTU inside the picture
  logic [4:0] ctu_units_down;
  logic [4:0] lx;
  logic [4:0] ly;

  logic at_last_column;
  logic at_last_row;
  logic [4:0] lx_end;                 // last step column of the CTU
  logic [4:0] ly_end;

  always_comb begin
    at_last_column = ctu_column == last_column;
    at_last_row = ctu_row == last_row;
    lx_end = at_last_column ? ctu_units_across : ctu_units_across - 5'd1;
    ly_end = at_last_row ? ctu_units_down : ctu_units_down - 5'd1;
  end

  function automatic logic [4:0] units_in(logic [9:0] total, logic [5:0] index);
    logic [9:0] left;
    left = total - {index, 4'b0000};
    return left > 10'd16 ? 5'd16 : left[4:0];
  endfunction

  // UNIT ASSEMBLY
  logic [2:0] beats;
  logic unit_busy;                    // taken by a step and not yet released
  logic record_full;
  record_t record;

  assign smp_ready = !unit_busy && beats != 3'd6;

  // One bank per beat: four luma quarters, then the Cb and Cr blocks
  sample_t [3:0][3:0] beat_samples [6];   // [beat][row][column]
  logic sample_take;

  assign sample_take = smp_valid && smp_ready;

  for (genvar b = 0; b < 6; b++) begin : g_beat
    sample_t [3:0][3:0] samples;
    logic beat_load;
    logic beat_clk;

    if (b < 4) begin : g_luma
      assign beat_load = sample_take && beats == 3'(b);
    end else begin : g_chroma
      assign beat_load = sample_take && beats[2] && beats[0] == 1'(b % 2);
    end

    clock_gate u_beat_gate (
      .clk     (clk),
      .en      (beat_load),
      .test_en (scan_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      samples <= smp_data;
    end

    assign beat_samples[b] = samples;
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++)
        unit_luma[r][c] = beat_samples[2 * (r / 4) + c / 4][r % 4][c % 4];
    end
    unit_chroma[0] = beat_samples[4];
    unit_chroma[1] = beat_samples[5];
  end

  // STEP SELECTION
  logic pending_unit;
  logic data_ready;

  always_comb begin
    pending_unit = lx < ctu_units_across && ly < ctu_units_down;
    data_ready = !pending_unit || (record_full && beats == 3'd6 && !unit_busy);
    step_valid = state == STEPS && data_ready;
  end

  assign step_ux = {ctu_column, 4'b0000} + 10'(lx);
  assign step_uy = {ctu_row, 4'b0000} + 10'(ly);
  assign step_lx = lx;
  assign step_ly = ly;
  assign step_unit = pending_unit;
  assign step_flush_right = lx == ctu_units_across;
  assign step_flush_bottom = ly == ctu_units_down;
  assign step_last = at_last_column && at_last_row && lx == lx_end && ly == ly_end;
  assign step_not_left = ctu_column != 6'd0;
  assign step_not_top = ctu_row != 6'd0;
  assign step_last_column = at_last_column;
  assign step_last_row = at_last_row;
  assign step_record = record;

  // SIDE BEATS
  logic start_allowed;
  logic side_take;

  always_comb begin
    start_allowed = out_idle && core_empty;
    case (state)
      WAIT_FIRST: side_ready = start_allowed;
      HEAD_OWN:   side_ready = 1'b1;
      HEAD_BELOW: side_ready = 1'b1;
      default:    side_ready = !record_full && pending_unit;
    endcase
    side_take = side_valid && side_ready;
  end

  logic first_header;
  logic ctu_done;

  assign first_header = side_take && state == WAIT_FIRST && side_kind == SIDE_HEADER && side_payload[93];
  assign ctu_done = step_take && lx == lx_end && ly == ly_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_FIRST;
      record_full <= 1'b0;
      beats <= 3'd0;
      unit_busy <= 1'b0;
    end else begin
      case (state)
        WAIT_FIRST: begin
          if (first_header)
            state <= HEAD_BELOW;
        end
        HEAD_OWN: begin
          if (side_take)
            state <= HEAD_BELOW;
        end
        HEAD_BELOW: begin
          if (side_take)
            state <= STEPS;
        end
        default: begin
          if (ctu_done)
            state <= step_last ? WAIT_FIRST : HEAD_OWN;
        end
      endcase

      if (state == STEPS && side_take && side_kind == SIDE_RECORD)
        record_full <= 1'b1;
      else if (step_take && pending_unit)
        record_full <= 1'b0;

      if (unit_release) begin
        unit_busy <= 1'b0;
        beats <= 3'd0;
      end else begin
        if (step_take && pending_unit)
          unit_busy <= 1'b1;
        if (smp_valid && smp_ready)
          beats <= beats + 3'd1;
      end
    end
  end

  // A beat of another kind where a record is due is dropped, so the record slot stays empty.
  logic record_load;
  logic record_clk;

  assign record_load = state == STEPS && side_take && side_kind == SIDE_RECORD;

  clock_gate u_record_gate (
    .clk     (clk),
    .en      (record_load),
    .test_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= record_t'(side_payload);
  end

  // POSITION
  logic [9:0] next_units_across;
  logic [9:0] next_units_down;

  always_comb begin
    next_units_across = 10'(side_cfg.width >> 3);
    next_units_down = 10'(side_cfg.height >> 3);
  end

  // Picture settings
  logic picture_load;
  logic picture_clk;

  assign picture_load = first_header;

  clock_gate u_picture_gate (
    .clk     (clk),
    .en      (picture_load),
    .test_en (scan_en),
    .gclk    (picture_clk)
  );

  always_ff @(posedge picture_clk) begin
    cfg <= side_cfg;
    units_across <= next_units_across;
    units_down <= next_units_down;
    last_column <= 6'((next_units_across - 10'd1) >> 4);
    last_row <= 6'((next_units_down - 10'd1) >> 4);
  end

  // Step within the CTU
  always_ff @(posedge clk) begin
    if (first_header) begin
      lx <= 5'd0;
      ly <= 5'd0;
    end else if (step_take) begin
      if (lx != lx_end) begin
        lx <= lx + 5'd1;
      end else begin
        lx <= 5'd0;
        if (ly != ly_end)
          ly <= ly + 5'd1;
        else
          ly <= 5'd0;
      end
    end
  end

  // CTU column
  logic column_load;
  logic column_clk;

  assign column_load = first_header || ctu_done;

  clock_gate u_column_gate (
    .clk     (clk),
    .en      (column_load),
    .test_en (scan_en),
    .gclk    (column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (first_header) begin
      ctu_column <= 6'd0;
      ctu_units_across <= units_in(next_units_across, 6'd0);
    end else if (!at_last_column) begin
      ctu_column <= ctu_column + 6'd1;
      ctu_units_across <= units_in(units_across, ctu_column + 6'd1);
    end else begin
      ctu_column <= 6'd0;
      ctu_units_across <= units_in(units_across, 6'd0);
    end
  end

  // CTU row
  logic row_load;
  logic row_clk;

  assign row_load = first_header || (ctu_done && at_last_column);

  clock_gate u_row_gate (
    .clk     (clk),
    .en      (row_load),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (first_header) begin
      ctu_row <= 6'd0;
      ctu_units_down <= units_in(next_units_down, 6'd0);
    end else begin
      ctu_row <= ctu_row + 6'd1;
      ctu_units_down <= units_in(units_down, ctu_row + 6'd1);
    end
  end

  // CTU PARAMETERS
  logic own_take;
  logic below_take;

  assign own_take = first_header || (state == HEAD_OWN && side_take);
  assign below_take = state == HEAD_BELOW && side_take;

  logic own_clk;
  logic below_clk;

  clock_gate u_own_gate (
    .clk     (clk),
    .en      (own_take),
    .test_en (scan_en),
    .gclk    (own_clk)
  );

  always_ff @(posedge own_clk) begin
    step_prev_own_y <= step_own[0];
    step_prev_below_y <= step_below[0];
    step_own[0] <= sao_param_t'(side_payload[92:65]);
    step_own[1] <= sao_param_t'(side_payload[64:37]);
    step_own[2] <= sao_param_t'(side_payload[36:9]);
  end

  clock_gate u_below_gate (
    .clk     (clk),
    .en      (below_take),
    .test_en (scan_en),
    .gclk    (below_clk)
  );

  always_ff @(posedge below_clk) begin
    step_below[0] <= sao_param_t'(side_payload[92:65]);
    step_below[1] <= sao_param_t'(side_payload[64:37]);
    step_below[2] <= sao_param_t'(side_payload[36:9]);
  end

  // STATUS AND COUNTS
  always_ff @(posedge clk) begin
    if (rst) begin
      pic_start <= 1'b0;
      unit_taken <= 1'b0;
      stall_in <= 1'b0;
    end else begin
      pic_start <= first_header;
      unit_taken <= step_take && pending_unit;
      stall_in <= engine_idle && (state == HEAD_OWN || state == HEAD_BELOW || (state == STEPS && !data_ready));
    end
  end

endmodule
