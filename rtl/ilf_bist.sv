// March C- controller that drives every memory collar at once.
module ilf_bist (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        start,       // accepted start, one cycle
  output logic        busy,
  output logic        done,        // held until the next start
  output logic        sel,
  output logic        ce,
  output logic        we,
  output logic [7:0]  addr,
  output logic        bg,          // 0 solid, 1 checkerboard
  output logic        pol,
  output logic        clr,
  input  logic [20:0] fail_in,
  output logic [20:0] fail
);

  // TEST LENGTH
  localparam int DEPTH = 256;
  localparam int ELEMENTS = 6;
  localparam int MARCH_OPS = 10 * DEPTH;
  localparam int LEAD_CYCLES = 4;
  localparam int GAP_CYCLES = 1;     // loads the next element
  localparam int TAIL_CYCLES = 2;    // last compare reaches fail
  localparam int TEST_CYCLES = 1 + LEAD_CYCLES + 2 * MARCH_OPS + (2 * ELEMENTS - 1) * GAP_CYCLES + TAIL_CYCLES;

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    RUN,
    GAP,
    TAIL
  } phase_t;

  logic       gated_clk;
  logic       gate_en;

  phase_t     phase;
  phase_t     phase_next;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [2:0] element;
  logic [2:0] element_next;
  logic       second;        // second operation at this address
  logic       second_next;
  logic [7:0] addr_next;
  logic       bg_next;
  logic       done_next;
  logic       single_op;
  logic       down;
  logic       last_address;
  logic       next_down;
  logic       op_we;
  logic       op_pol;

  logic [20:0] fail_next;

  // CLOCK GATE
  // Reset is part of the enable because every register here resets synchronously.
  assign gate_en = busy | start | rst;

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_mode),
    .gclk    (gated_clk)
  );

  // ELEMENT DECODE
  assign single_op = element == 3'd0 || element == 3'd5;
  assign down = element == 3'd3 || element == 3'd4;
  assign last_address = down ? addr == 8'h00 : addr == 8'hff;
  assign next_down = element == 3'd2 || element == 3'd3;

  // SEQUENCE
  always_comb begin
    phase_next = phase;
    count_next = count + 2'd1;
    element_next = element;
    second_next = second;
    addr_next = addr;
    bg_next = bg;
    done_next = done;
    fail_next = fail;

    case (phase)
      IDLE: begin
        count_next = '0;
        if (start) begin
          phase_next = LEAD;
          done_next = 1'b0;
          fail_next = '0;
        end
      end

      LEAD: begin
        if (count == 2'(LEAD_CYCLES - 1)) begin
          phase_next = RUN;
          element_next = '0;
          second_next = 1'b0;
          addr_next = '0;
          bg_next = 1'b0;
        end
      end

      RUN: begin
        fail_next = fail_in;
        count_next = '0;
        if (!single_op && !second) begin
          second_next = 1'b1;
        end else if (!last_address) begin
          second_next = 1'b0;
          addr_next = down ? addr - 8'd1 : addr + 8'd1;
        end else if (element == 3'(ELEMENTS - 1) && bg) begin
          phase_next = TAIL;
        end else begin
          phase_next = GAP;
        end
      end

      GAP: begin
        fail_next = fail_in;
        if (count == 2'(GAP_CYCLES - 1)) begin
          phase_next = RUN;
          second_next = 1'b0;
          if (element == 3'(ELEMENTS - 1)) begin
            element_next = '0;
            bg_next = 1'b1;
            addr_next = '0;
          end else begin
            element_next = element + 3'd1;
            addr_next = next_down ? 8'hff : 8'h00;
          end
        end
      end

      TAIL: begin
        fail_next = fail_in;
        if (count == 2'(TAIL_CYCLES - 1)) begin
          phase_next = IDLE;
          done_next = 1'b1;
        end
      end

      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  // OPERATION DECODE
  // Element 0 writes 0, element 5 reads 0, the others read then write the inverse.
  always_comb begin
    op_we = 1'b1;
    op_pol = 1'b0;
    case (element_next)
      3'd0: begin
        op_we = 1'b1;
        op_pol = 1'b0;
      end
      3'd1, 3'd3: begin
        op_we = second_next;
        op_pol = second_next;
      end
      3'd2, 3'd4: begin
        op_we = second_next;
        op_pol = ~second_next;
      end
      default: begin
        op_we = 1'b0;
        op_pol = 1'b0;
      end
    endcase
  end

  // STATE REGISTERS
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      phase <= IDLE;
      count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      sel <= 1'b0;
      ce <= 1'b0;
      we <= 1'b0;
      clr <= 1'b0;
      fail <= '0;
    end else begin
      phase <= phase_next;
      count <= count_next;
      busy <= phase_next != IDLE;
      done <= done_next;
      sel <= phase_next != IDLE;
      ce <= phase_next == RUN;
      we <= phase_next == RUN && op_we;
      clr <= phase == IDLE && start;
      fail <= fail_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    element <= element_next;
    second <= second_next;
    addr <= addr_next;
    bg <= bg_next;
    pol <= op_pol;
  end

endmodule
