// Shared types and sizes of the in-loop filter.
package ilf_pkg;

  localparam int SAMPLE_BITS = 10;
  localparam int QP_BITS = 7;
  localparam int MV_BITS = 16;
  localparam int ALPHA_BITS = 8;
  localparam int BETA_BITS = 7;

  // SIDE-INFORMATION BEAT KINDS
  localparam logic [1:0] SIDE_RECORD = 2'b00;
  localparam logic [1:0] SIDE_UNUSED = 2'b01;
  localparam logic [1:0] SIDE_BELOW = 2'b10;
  localparam logic [1:0] SIDE_HEADER = 2'b11;

  // SAO TYPES
  localparam logic [2:0] SAO_OFF = 3'd0;
  localparam logic [2:0] SAO_BAND = 3'd1;
  localparam logic [2:0] SAO_EO_0 = 3'd2;
  localparam logic [2:0] SAO_EO_90 = 3'd3;
  localparam logic [2:0] SAO_EO_135 = 3'd4;
  localparam logic [2:0] SAO_EO_45 = 3'd5;

  typedef logic [SAMPLE_BITS-1:0] sample_t;

  typedef struct packed {
    logic [2:0] kind;
    logic [4:0] band;
    logic [3:0][4:0] offset;
  } sao_param_t;

  typedef struct packed {
    logic intra;
    logic l0_used;
    logic [3:0] l0_id;
    logic l1_used;
    logic [3:0] l1_id;
    logic signed [MV_BITS-1:0] mv0_x;
    logic signed [MV_BITS-1:0] mv0_y;
    logic signed [MV_BITS-1:0] mv1_x;
    logic signed [MV_BITS-1:0] mv1_y;
    logic [QP_BITS-1:0] qp;
    logic [1:0] left_cu;
    logic [1:0] left_tu;
    logic [1:0] top_cu;
    logic [1:0] top_tu;
    logic top_motion;
    logic [2:0] cbf;
  } record_t;

  // Active picture settings, loaded when a first-CTU header is taken.
  typedef struct packed {
    logic [12:0] width;
    logic [12:0] height;
    logic bit8;
    logic signed [4:0] alpha_offset;
    logic signed [4:0] beta_offset;
    logic signed [5:0] cb_delta;
    logic signed [5:0] cr_delta;
  } pic_cfg_t;

  // SAO SIGN CODES
  localparam logic [1:0] SIGN_ZERO = 2'b00;
  localparam logic [1:0] SIGN_PLUS = 2'b01;
  localparam logic [1:0] SIGN_MINUS = 2'b11;

  function automatic logic [1:0] sao_sign(sample_t x, sample_t y);
    if (x > y)
      return SIGN_PLUS;
    else if (x < y)
      return SIGN_MINUS;
    else
      return SIGN_ZERO;
  endfunction

  // EDGE TESTS
  // The samples are zero-extended to 16 bits, so both differences stay in range.
  function automatic logic within_limit(logic [15:0] x, logic [15:0] y, logic [ALPHA_BITS-1:0] limit);
    logic signed [15:0] forward;
    logic signed [15:0] backward;
    forward = $signed(x) - $signed(y) - $signed(16'(limit));
    backward = $signed(y) - $signed(x) - $signed(16'(limit));
    return forward < 0 && backward < 0;
  endfunction

endpackage
