module bigfork_ilf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_PIC_SIZE = 10'h001;
  localparam logic [9:0] ADDR_PIC_CFG = 10'h002;
  localparam logic [9:0] ADDR_PIC_CHROMA = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_BIST_CTRL = 10'h005;
  localparam logic [9:0] ADDR_BIST_FAIL = 10'h006;
  localparam logic [9:0] ADDR_UNITS = 10'h010;
  localparam logic [9:0] ADDR_STALL_IN = 10'h011;
  localparam logic [9:0] ADDR_STALL_OUT = 10'h012;
  localparam logic [9:0] ADDR_STALL_ORDER = 10'h013;

  localparam logic [31:0] ID_VALUE = 32'h4246_4931;
  localparam logic [31:0] PIC_SIZE_RESET = {3'd0, 13'd4320, 3'd0, 13'd7680};

  localparam int SIZE_ERR = 0;
  localparam int BIST_REFUSED = 1;
  localparam int SIDE_ERR = 2;
  localparam int PICTURE = 4;
  localparam int BIST_BUSY = 8;
  localparam int BIST_DONE = 9;

  // BIST_FAIL BITS
  localparam int MACROS = 21;
  string fail_bit_macro[MACROS] = '{
    "u_lbuf_luma_0", "u_lbuf_luma_1", "u_lbuf_luma_2", "u_lbuf_luma_3", "u_lbuf_luma_4",
    "u_lbuf_luma_5", "u_lbuf_luma_6", "u_lbuf_luma_7", "u_lbuf_luma_8", "u_lbuf_luma_9",
    "u_lbuf_chroma_0", "u_lbuf_chroma_1", "u_lbuf_chroma_2", "u_lbuf_chroma_3",
    "u_lbuf_chroma_4", "u_lbuf_chroma_5", "u_lbuf_chroma_6", "u_lbuf_chroma_7",
    "u_edge_params", "u_colstore_luma", "u_colstore_chroma"
  };

  // PORT AND RESET TIMING
  localparam int REG_LATENCY = 3;        // cycles from the request to its acknowledge
  localparam int RESET_CYCLES = 16;
  localparam int RESET_QUIET = 4;
  localparam int RESET_GRACE = 2;        // outputs quiet from the third cycle of a reset

  localparam int BIST_LIMIT = 30000;
  localparam int BIST_LENGTH = 5138;
  localparam int WORKLOAD_LIMIT = 32;    // cycles per unit
  localparam int STALL_LENGTH = 2000;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int MAX_ERRORS_SHOWN = 20;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic rec_valid = 1'b0;
  logic rec_ready;
  logic [159:0] rec_data = '0;

  logic side_valid = 1'b0;
  logic side_ready;
  logic [95:0] side_data = '0;

  logic fsw_valid;
  logic fsw_ready = 1'b0;
  logic [159:0] fsw_data;
  logic [27:0] fsw_tag;

  logic reg_req = 1'b0;
  logic reg_wr = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  bigfork_ilf dut (
    .clk(clk),
    .rst_n(rst_n),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .side_valid(side_valid),
    .side_ready(side_ready),
    .side_data(side_data),
    .fsw_valid(fsw_valid),
    .fsw_ready(fsw_ready),
    .fsw_data(fsw_data),
    .fsw_tag(fsw_tag),
    .reg_req(reg_req),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string cases_dir = "tests/cases";
  real period_ns = 1.0;
  int unsigned seed = 1;

  // ERRORS
  int errors = 0;
  longint watchdog_limit = 200_000;      // grows with every picture loaded

  function automatic void error(string message);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    else if (errors == MAX_ERRORS_SHOWN + 1)
      $display("ERROR: further errors not shown");
  endfunction

  // RANDOM STREAMS
  // Each process draws from its own xorshift state so that runs repeat in any simulator.
  int unsigned random_state[4];

  function automatic int unsigned roll(int stream);
    int unsigned x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic bit chance(int stream, int percent);
    return (roll(stream) % 100) < percent;
  endfunction

  // STREAM
  typedef struct {
    int rec_first;
    int rec_end;
    int side_first;
    int side_end;
    int out_first;
    int out_count;
    int units;
    int width;
    int height;
    logic [31:0] size;
    logic [31:0] cfg;
    logic [31:0] chroma;
  } picture_t;

  picture_t pictures[$];
  logic [159:0] rec_stream[$];
  logic [95:0] side_stream[$];
  int side_unit[$];                      // unit that each side beat counts with
  logic [187:0] out_stream[$];

  logic [31:0] case_meta[0:4095];
  logic [159:0] case_rec[int];
  logic [95:0] case_side[int];
  logic [187:0] case_out[int];

  function automatic int output_beats(int width, int height);
    return (width / 4 + 1) * (height / 4) + 2 * (width / 8) * (height / 8 + 1);
  endfunction

  // Appends the pictures of one case to the stream, or only the picture given. Returns the index
  // of the first picture appended.
  function automatic int load_case(string name, int only = -1);
    string folder = {cases_dir, "/", name, "/"};
    int rec_count, side_count, out_count, picture_count;
    int first, out_offset;

    first = pictures.size();
    for (int i = 0; i < 4096; i++)
      case_meta[i] = '0;
    $readmemh({folder, "meta.memh"}, case_meta);
    rec_count = case_meta[0];
    side_count = case_meta[1];
    out_count = case_meta[2];
    picture_count = case_meta[3];
    if (picture_count < 1 || picture_count > 800 || only >= picture_count) begin
      error($sformatf("case %s in %s: %0d pictures", name, cases_dir, picture_count));
      return -1;
    end

    case_rec.delete();
    case_side.delete();
    case_out.delete();
    $readmemh({folder, "rec.memh"}, case_rec);
    $readmemh({folder, "side.memh"}, case_side);
    $readmemh({folder, "out.memh"}, case_out);
    if (case_rec.num() != rec_count || case_side.num() != side_count || case_out.num() != out_count) begin
      error($sformatf("case %s: files hold %0d, %0d and %0d beats, meta gives %0d, %0d and %0d", name,
                      case_rec.num(), case_side.num(), case_out.num(), rec_count, side_count, out_count));
      return -1;
    end

    out_offset = 0;
    for (int p = 0; p < picture_count; p++) begin
      picture_t picture;
      int rec_from = case_meta[5 + 5 * p];
      int side_from = case_meta[4 + 5 * p];
      int rec_to = (p + 1 < picture_count) ? case_meta[5 + 5 * (p + 1)] : rec_count;
      int side_to = (p + 1 < picture_count) ? case_meta[4 + 5 * (p + 1)] : side_count;
      int unit_base = (rec_stream.size() + 5) / 6;
      int records = 0;

      picture.size = case_meta[6 + 5 * p];
      picture.cfg = case_meta[7 + 5 * p];
      picture.chroma = case_meta[8 + 5 * p];
      picture.width = picture.size[12:0];
      picture.height = picture.size[28:16];
      picture.units = (picture.width / 8) * (picture.height / 8);
      picture.out_count = output_beats(picture.width, picture.height);
      out_offset += picture.out_count;
      if (only >= 0 && p != only)
        continue;

      picture.rec_first = rec_stream.size();
      picture.side_first = side_stream.size();
      picture.out_first = out_stream.size();
      for (int i = rec_from; i < rec_to; i++)
        rec_stream.push_back(case_rec[i]);
      for (int i = side_from; i < side_to; i++) begin
        side_stream.push_back(case_side[i]);
        side_unit.push_back(unit_base + records);
        if (case_side[i][95:94] == 2'b00)
          records++;
      end
      for (int i = out_offset - picture.out_count; i < out_offset && i < out_count; i++)
        out_stream.push_back(case_out[i]);
      picture.rec_end = rec_stream.size();
      picture.side_end = side_stream.size();
      watchdog_limit += 200 * picture.units;

      if (rec_to - rec_from != 6 * picture.units)
        error($sformatf("case %s picture %0d: %0d sample beats for %0d units", name, p, rec_to - rec_from,
                        picture.units));
      if (records != picture.units)
        error($sformatf("case %s picture %0d: %0d records for %0d units", name, p, records, picture.units));
      if (case_side[side_from][95:93] != 3'b111)
        error($sformatf("case %s picture %0d: side beat %0d is no first-CTU header", name, p, side_from));
      pictures.push_back(picture);
    end
    if (out_offset != out_count)
      error($sformatf("case %s: %0d expected beats, the picture sizes give %0d", name, out_count, out_offset));

    $display("case %s: %0d pictures, %0d sample beats, %0d side beats, %0d output beats%s", name,
             picture_count, rec_count, side_count, out_count, only >= 0 ? $sformatf(", picture %0d used", only) : "");
    return first;
  endfunction

  function automatic void clear_stream();
    pictures.delete();
    rec_stream.delete();
    side_stream.delete();
    side_unit.delete();
    out_stream.delete();
  endfunction

  // Stray beats offered before a picture. The block must take and drop them.
  function automatic void add_stray(int rec_beats, int side_beats);
    int unit_base = (rec_stream.size() + 5) / 6;
    for (int i = 0; i < rec_beats; i++)
      rec_stream.push_back({roll(3), roll(3), roll(3), roll(3), roll(3)});
    for (int i = 0; i < side_beats; i++) begin
      side_stream.push_back({2'b00, 30'(roll(3)), roll(3), roll(3)});
      side_unit.push_back(unit_base);
    end
  endfunction

  // Inserts a beat of the unused kind after the given side beat of a picture.
  function automatic void add_unused_side_beat(int picture, int after);
    int at = pictures[picture].side_first + after + 1;
    side_stream.insert(at, {2'b01, 30'(roll(3)), roll(3), roll(3)});
    side_unit.insert(at, side_unit[at - 1] + (side_stream[at - 1][95:94] == 2'b00));
    pictures[picture].side_end++;
    for (int p = picture + 1; p < pictures.size(); p++) begin
      pictures[p].side_first++;
      pictures[p].side_end++;
    end
  endfunction

  // PLAIN PICTURES
  // Every unit is inter coded with the same picture and motion as its neighbors and SAO is off, so no
  // edge is filtered and every output sample equals its input sample.
  function automatic logic [9:0] plain_sample(int component, int x, int y);
    int unsigned h = 32'(x) * 32'h9E37_79B1 ^ 32'(y) * 32'h85EB_CA77 ^ 32'(component) * 32'hC2B2_AE3D;
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 12;
    return h[9:0];
  endfunction

  function automatic logic [159:0] plain_block(int component, int x0, int y0);
    logic [159:0] beat;
    for (int i = 0; i < 16; i++)
      beat[10*i +: 10] = plain_sample(component, x0 + i % 4, y0 + i / 4);
    return beat;
  endfunction

  function automatic logic [187:0] plain_cell(int component, int x0, int y0, int width, int height);
    int x = x0 < 0 ? 0 : x0;
    int y = y0 < 0 ? 0 : y0;
    logic [159:0] data = '0;
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 4; c++)
        if (x + c < x0 + 4 && x + c < width && y + r < y0 + 4 && y + r < height)
          data[10*(4*r + c) +: 10] = plain_sample(component, x + c, y + r);
    return {2'(component), 13'(x), 13'(y), data};
  endfunction

  function automatic void add_plain_picture(int width, int height);
    picture_t picture;
    int unit_base = (rec_stream.size() + 5) / 6;
    int records = 0;
    int ctus_across = (width + 127) / 128;
    int ctus_down = (height + 127) / 128;
    logic [95:0] record;

    picture.width = width;
    picture.height = height;
    picture.size = {3'd0, 13'(height), 3'd0, 13'(width)};
    picture.cfg = '0;
    picture.chroma = '0;
    picture.units = (width / 8) * (height / 8);
    picture.out_count = output_beats(width, height);
    picture.rec_first = rec_stream.size();
    picture.side_first = side_stream.size();
    picture.out_first = out_stream.size();

    // list 0 picture 1, zero motion, QP 32, coding-unit and transform edges on every side
    record = {2'b00, 1'b0, 1'b1, 4'd1, 1'b0, 4'd0, 64'd0, 7'd32, 8'hFF, 1'b0, 3'b000};

    // input stream
    for (int cy = 0; cy < ctus_down; cy++)
      for (int cx = 0; cx < ctus_across; cx++) begin
        side_stream.push_back({2'b11, cy == 0 && cx == 0, 93'd0});
        side_unit.push_back(unit_base + records);
        side_stream.push_back({2'b10, 94'd0});
        side_unit.push_back(unit_base + records);
        for (int ly = 0; ly < 16 && 128 * cy + 8 * ly < height; ly++)
          for (int lx = 0; lx < 16 && 128 * cx + 8 * lx < width; lx++) begin
            int x = 128 * cx + 8 * lx;
            int y = 128 * cy + 8 * ly;
            rec_stream.push_back(plain_block(0, x, y));
            rec_stream.push_back(plain_block(0, x + 4, y));
            rec_stream.push_back(plain_block(0, x, y + 4));
            rec_stream.push_back(plain_block(0, x + 4, y + 4));
            rec_stream.push_back(plain_block(1, x / 2, y / 2));
            rec_stream.push_back(plain_block(2, x / 2, y / 2));
            side_stream.push_back(record);
            side_unit.push_back(unit_base + records);
            records++;
          end
      end

    // output grids
    for (int j = 0; j < height / 4; j++)
      for (int i = -1; i < width / 4; i++)
        out_stream.push_back(plain_cell(0, 3 + 4 * i, 4 * j, width, height));
    for (int component = 1; component < 3; component++)
      for (int j = -1; j < height / 8; j++)
        for (int i = 0; i < width / 8; i++)
          out_stream.push_back(plain_cell(component, 4 * i, 1 + 4 * j, width / 2, height / 2));

    picture.rec_end = rec_stream.size();
    picture.side_end = side_stream.size();
    watchdog_limit += 200 * picture.units;
    pictures.push_back(picture);
    $display("plain picture %0dx%0d: %0d units, %0d output beats", width, height, picture.units,
             out_stream.size() - picture.out_first);
  endfunction

  // CYCLE COUNT
  // Tasks drive and sample on the falling edge, because Verilator can resume a task waiting on the
  // rising edge after the design's nonblocking updates. Cycle n lies between rising edges n and
  // n+1, and both the tasks (at its falling edge) and the monitors (at its closing rising edge)
  // read n.
  longint cycle = 0;
  longint last_progress = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // RESET
  int reset_count = 0;
  longint reset_end = -100;              // first cycle after a reset
  longint quiet_start = 1 << 30;
  longint quiet_end = -1;
  bit monitors_on = 1'b0;

  longint reset_start = 0;               // first cycle of a reset

  function automatic string reset_phase();
    if (cycle < reset_end)
      return $sformatf("in cycle %0d of the reset", cycle - reset_start + 1);
    return $sformatf("in cycle %0d after the reset", cycle - reset_end + 1);
  endfunction

  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    reset_start = cycle + 1;
    quiet_start = cycle + 1 + RESET_GRACE;
    quiet_end = cycle + length + RESET_QUIET;
    reset_end = cycle + length + 1;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // INPUT DRIVERS
  int rec_taken = 0;
  int side_taken = 0;
  int rec_limit = 1 << 30;
  int side_limit = 1 << 30;
  int rec_picture = 0;                   // picture of the next sample beat
  int side_picture = 0;                  // picture whose first-CTU header comes next
  int pictures_started = 0;
  int pictures_configured = 0;
  int pictures_released = 0;
  int rec_idle = 0;
  int side_idle = 0;
  int gap_percent = 0;
  bit lag_rec = 1'b0;
  bit lag_side = 1'b0;
  bit lag_alternate = 1'b0;
  longint first_input_cycle = -1;
  int rec_lead = 0;                      // largest lead seen, in units
  int side_lead = 0;

  // Unit of the next side beat. Every side beat of an earlier unit was taken.
  function automatic int side_done();
    if (side_taken >= side_stream.size())
      return 1 << 30;
    return side_unit[side_taken];
  endfunction

  function automatic bit rec_may_offer();
    int unit = rec_taken / 6;
    if (rec_taken >= rec_stream.size() || rec_taken >= rec_limit)
      return 1'b0;
    if (rec_picture < pictures.size() && rec_taken >= pictures[rec_picture].rec_first &&
        side_taken <= pictures[rec_picture].side_first)
      return 1'b0;
    if (side_done() < unit - 1)
      return 1'b0;
    if (lag_rec && side_done() < unit + 2 && side_idle < 12)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit side_may_offer();
    int unit;
    if (side_taken >= side_stream.size() || side_taken >= side_limit)
      return 1'b0;
    unit = side_unit[side_taken];
    if (side_picture < pictures.size() && side_taken == pictures[side_picture].side_first) begin
      if (rec_taken < pictures[side_picture].rec_first || side_picture >= pictures_configured)
        return 1'b0;
    end
    if (rec_taken / 6 < unit - 1)
      return 1'b0;
    if (lag_side && rec_taken / 6 < unit + 2 && rec_idle < 12 && rec_taken < rec_stream.size())
      return 1'b0;
    return 1'b1;
  endfunction

  // SCOREBOARD
  logic [159:0] expected[logic [27:0]];
  bit seen[logic [27:0]];
  int score_picture = -1;
  int score_queue[$];                    // pictures whose header was taken, waiting for their turn
  bit score_lost = 1'b0;
  int pictures_complete = 0;
  int pictures_lost = 0;
  int beats_out = 0;
  int beats_checked = 0;
  longint last_output_cycle = -1;

  function automatic void close_picture();
    if (score_picture >= 0 && !score_lost && expected.num() != 0)
      error($sformatf("picture %0d: %0d output beats missing before the next picture's",
                      score_picture, expected.num()));
  endfunction

  // A picture's beats all leave before the next picture's first beat, so the
  // next picture is scored once the current one is complete.
  function automatic void queue_picture(int p);
    if (score_picture < 0 || score_lost || expected.num() == 0)
      open_picture(p);
    else
      score_queue.push_back(p);
  endfunction

  function automatic void open_picture(int p);
    close_picture();
    expected.delete();
    seen.delete();
    score_picture = p;
    score_lost = 1'b0;
    for (int i = pictures[p].out_first; i < pictures[p].out_first + pictures[p].out_count; i++) begin
      if (expected.exists(out_stream[i][187:160]))
        error($sformatf("picture %0d: expected tag %h twice in the case", p, out_stream[i][187:160]));
      expected[out_stream[i][187:160]] = out_stream[i][159:0];
    end
  endfunction

  function automatic void lose_picture();
    if (score_picture >= 0 && !score_lost) begin
      if (expected.num() != 0)
        pictures_lost++;
      score_lost = 1'b1;
      expected.delete();
    end
    score_queue.delete();
  endfunction

  function automatic void check_output(logic [27:0] tag, logic [159:0] data);
    int component = tag[27:26];
    int x = tag[25:13];
    int y = tag[12:0];
    int width, height;

    beats_out++;
    last_output_cycle = cycle;
    if (score_picture < 0 || score_lost) begin
      error($sformatf("output beat %h with no picture in flight", tag));
      return;
    end

    width = pictures[score_picture].width;
    height = pictures[score_picture].height;
    if (component > 2)
      error($sformatf("tag %h: component %0d", tag, component));
    if (component != 0) begin
      width = width / 2;
      height = height / 2;
    end
    if (x >= width || y >= height)
      error($sformatf("tag %h outside the %0dx%0d picture", tag, width, height));
    for (int i = 0; i < 16; i++)
      if ((x + i % 4 >= width || y + i / 4 >= height) && data[10*i +: 10] != 0) begin
        error($sformatf("tag %h: lane %0d outside the picture is %h", tag, i, data[10*i +: 10]));
        break;
      end

    if (seen.exists(tag))
      error($sformatf("tag %h sent twice", tag));
    else if (!expected.exists(tag))
      error($sformatf("tag %h not expected", tag));
    else begin
      if (expected[tag] !== data)
        error($sformatf("tag %h: data %h, expected %h", tag, data, expected[tag]));
      seen[tag] = 1'b1;
      expected.delete(tag);
      beats_checked++;
      if (expected.num() == 0) begin
        pictures_complete++;
        if (score_queue.size() != 0)
          open_picture(score_queue.pop_front());
      end
    end
  endfunction

  // OUTPUT SINK
  int ready_percent = 100;
  longint stall_until = -1;
  bit stall_armed = 1'b0;
  int stall_at_beat = 0;

  // LINK MONITORS AND DRIVERS
  bit fsw_held = 1'b0;
  logic [159:0] fsw_data_held;
  logic [27:0] fsw_tag_held;
  bit ack_last = 1'b0;
  longint bist_watch_from = 64'd1 << 40;
  longint bist_ready_seen = -1;

  always @(posedge clk) begin
    bit rec_hold, side_hold;

    if (cycle == quiet_start) begin
      monitors_on = 1'b1;
      reset_count++;
      lose_picture();
      if (pictures_configured > pictures_started)
        pictures_configured = pictures_started;
    end

    // reset quiet window
    if (cycle >= quiet_start && cycle <= quiet_end) begin
      if (rec_ready !== 1'b0 || side_ready !== 1'b0)
        error($sformatf("input ready %s", reset_phase()));
      if (fsw_valid !== 1'b0)
        error($sformatf("fsw_valid %s", reset_phase()));
      if (reg_ack !== 1'b0)
        error($sformatf("reg_ack %s", reset_phase()));
    end else if (monitors_on) begin
      if ($isunknown({rec_ready, side_ready, fsw_valid, reg_ack}))
        error("unknown handshake output");
    end

    // output link
    if (monitors_on) begin
      if (fsw_held && !(cycle >= quiet_start - RESET_GRACE && cycle <= quiet_end) &&
          (fsw_valid !== 1'b1 || fsw_data !== fsw_data_held || fsw_tag !== fsw_tag_held))
        error($sformatf("fsw beat %h dropped or changed before it was taken", fsw_tag_held));
      if (fsw_valid === 1'b1 && fsw_ready) begin
        check_output(fsw_tag, fsw_data);
        last_progress = cycle;
      end
      fsw_held = fsw_valid === 1'b1 && !fsw_ready;
      fsw_data_held = fsw_data;
      fsw_tag_held = fsw_tag;
    end

    // register port
    if (monitors_on) begin
      if (reg_ack === 1'b1 && ack_last)
        error("reg_ack high for two cycles");
      if (reg_ack === 1'b1 && !reg_req)
        error("reg_ack without a request");
      ack_last = reg_ack === 1'b1;
    end

    // BIST keeps the inputs stopped
    if (cycle >= bist_watch_from && (rec_ready === 1'b1 || side_ready === 1'b1) && bist_ready_seen < 0)
      bist_ready_seen = cycle;

    // input transfers
    rec_hold = rec_valid && rec_ready !== 1'b1;
    side_hold = side_valid && side_ready !== 1'b1;
    rec_idle++;
    side_idle++;

    if (rec_valid && rec_ready === 1'b1) begin
      if (first_input_cycle < 0)
        first_input_cycle = cycle;
      rec_taken++;
      rec_idle = 0;
      last_progress = cycle;
      while (rec_picture < pictures.size() && rec_taken >= pictures[rec_picture].rec_end)
        rec_picture++;
    end

    if (side_valid && side_ready === 1'b1) begin
      if (first_input_cycle < 0)
        first_input_cycle = cycle;
      if (side_picture < pictures.size() && side_taken == pictures[side_picture].side_first) begin
        queue_picture(side_picture);
        side_picture++;
        pictures_started++;
        if (lag_alternate) begin
          lag_rec = side_picture[0];
          lag_side = !side_picture[0];
        end
      end
      side_taken++;
      side_idle = 0;
      last_progress = cycle;
    end

    // input offers
    if (!rec_hold) begin
      if (rec_may_offer() && !chance(0, gap_percent)) begin
        rec_valid <= 1'b1;
        rec_data <= rec_stream[rec_taken];
        if (side_taken < side_stream.size() && rec_taken / 6 - side_done() + 1 > rec_lead)
          rec_lead = rec_taken / 6 - side_done() + 1;
      end else begin
        rec_valid <= 1'b0;
        rec_data <= '0;
      end
    end

    if (!side_hold) begin
      if (side_may_offer() && !chance(1, gap_percent)) begin
        side_valid <= 1'b1;
        side_data <= side_stream[side_taken];
        if (rec_taken < rec_stream.size() && side_unit[side_taken] - rec_taken / 6 + 1 > side_lead)
          side_lead = side_unit[side_taken] - rec_taken / 6 + 1;
      end else begin
        side_valid <= 1'b0;
        side_data <= '0;
      end
    end

    // output readiness
    if (stall_armed && beats_out >= stall_at_beat) begin
      stall_armed = 1'b0;
      stall_until = cycle + STALL_LENGTH;
      $display("output stalled for %0d cycles after %0d beats", STALL_LENGTH, beats_out);
    end
    if (cycle < stall_until)
      fsw_ready <= 1'b0;
    else
      fsw_ready <= chance(2, ready_percent);
  end

  // REGISTER PORT
  // Requests are served in the order they were made, so that a polling loop cannot starve others.
  int ticket_next = 0;
  int ticket_served = 0;
  longint last_request_cycle = 0;

  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int latency = 0;
    int expected_latency = REG_LATENCY;
    int resets;
    int ticket = ticket_next++;
    longint after_reset;

    while (ticket != ticket_served)
      @(negedge clk);
    @(negedge clk);
    last_request_cycle = cycle;
    resets = reset_count;
    after_reset = cycle - reset_end + 1;
    if (after_reset >= 1 && after_reset <= RESET_QUIET)
      expected_latency = RESET_QUIET + REG_LATENCY - int'(after_reset);
    reg_req = 1'b1;
    reg_wr = write;
    reg_addr = address;
    reg_wdata = wdata;

    do begin
      @(negedge clk);
      latency++;
    end while (reg_ack !== 1'b1 && latency < 1000);
    rdata = reg_rdata;
    last_progress = cycle;
    @(negedge clk);
    reg_req = 1'b0;
    reg_wr = 1'b0;

    if (latency >= 1000)
      error($sformatf("no acknowledge for %s of 0x%03h", write ? "write" : "read", address));
    else if (resets == reset_count && rst_n && latency != expected_latency)
      error($sformatf("%s of 0x%03h acknowledged %0d cycles after the request, expected %0d",
                      write ? "write" : "read", address, latency, expected_latency));
    if (write && rdata !== '0)
      error($sformatf("reg_rdata %h after a write of 0x%03h", rdata, address));
    ticket_served++;
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    reg_access(1'b1, address, value, rdata);
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic reg_check(input logic [9:0] address, input logic [31:0] value, input logic [31:0] mask,
                           input string what);
    logic [31:0] rdata;
    reg_read(address, rdata);
    if ((rdata & mask) !== (value & mask))
      error($sformatf("%s: 0x%03h reads %h, expected %h (mask %h)", what, address, rdata, value, mask));
  endtask

  // PICTURE SETTINGS
  // The settings of picture p are written once the header of picture p-1 was taken, and the driver
  // holds the header of picture p until they are.
  bit sequencer_on = 1'b0;

  initial begin : sequencer
    int p;
    int resets;
    wait (sequencer_on);
    forever begin
      @(negedge clk);
      p = pictures_configured;
      if (p < pictures.size() && p < pictures_released && pictures_started >= p) begin
        resets = reset_count;
        reg_write(ADDR_PIC_SIZE, pictures[p].size);
        reg_write(ADDR_PIC_CFG, pictures[p].cfg);
        reg_write(ADDR_PIC_CHROMA, pictures[p].chroma);
        reg_check(ADDR_PIC_SIZE, pictures[p].size, '1, $sformatf("picture %0d size", p));
        if (resets == reset_count && pictures_configured == p)
          pictures_configured = p + 1;
      end
    end
  end

  // RUN CONTROL
  function automatic bit stream_done();
    return rec_taken >= rec_stream.size() && side_taken >= side_stream.size() &&
           pictures_started == pictures.size() && (score_lost || expected.num() == 0) && score_queue.size() == 0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic run_stream();
    pictures_released = pictures.size();
    while (!stream_done())
      @(negedge clk);
  endtask

  task automatic wait_picture_started(int p);
    while (pictures_started <= p)
      @(negedge clk);
  endtask

  task automatic wait_picture_complete(int p);
    while (!(score_picture == p && (score_lost || expected.num() == 0) && pictures_started > p))
      @(negedge clk);
  endtask

  task automatic wait_inputs_taken(int p);
    while (rec_taken < pictures[p].rec_end || side_taken < pictures[p].side_end)
      @(negedge clk);
  endtask

  function automatic int stream_units();
    int units = 0;
    foreach (pictures[p])
      units += pictures[p].units;
    return units;
  endfunction

  task automatic finish_run();
    $display("summary: test %s, seed %0d, %0d cycles, %0d pictures (%0d complete, %0d lost to reset)",
             test_name, seed, cycle, pictures.size(), pictures_complete, pictures_lost);
    $display("summary: %0d of %0d sample beats, %0d of %0d side beats, %0d output beats (%0d checked), %0d errors",
             rec_taken, rec_stream.size(), side_taken, side_stream.size(), beats_out, beats_checked, errors);
    $display("summary: largest lead %0d units on the sample link, %0d on the side link", rec_lead, side_lead);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // WATCHDOG
  initial begin : watchdog
    forever begin
      @(negedge clk);
      if (cycle > watchdog_limit) begin
        error($sformatf("watchdog: %0d cycles", cycle));
        finish_run();
      end
      if (monitors_on && cycle - last_progress > PROGRESS_LIMIT) begin
        error($sformatf("watchdog: no transfer and no acknowledge for %0d cycles", PROGRESS_LIMIT));
        $display("picture %0d has %0d output beats missing", score_picture, expected.num());
        finish_run();
      end
    end
  end

  // COMMON STEPS
  task automatic read_counters(output logic [31:0] units, output logic [31:0] stall_in,
                               output logic [31:0] stall_out, output logic [31:0] stall_order);
    reg_read(ADDR_UNITS, units);
    reg_read(ADDR_STALL_IN, stall_in);
    reg_read(ADDR_STALL_OUT, stall_out);
    reg_read(ADDR_STALL_ORDER, stall_order);
    $display("stall cycles by cause: input %0d, output %0d, order %0d; units %0d",
             stall_in, stall_out, stall_order, units);
  endtask

  task automatic clear_status();
    reg_write(ADDR_STATUS, 32'h0000_0007);
  endtask

  task automatic run_bist(output int cycles, output logic [31:0] result, input logic [31:0] expected_fail = '0);
    logic [31:0] status, fail;
    longint start_cycle;
    longint last_busy = -1;
    bit busy_seen = 1'b0;
    bit fail_read = 1'b0;

    reg_write(ADDR_BIST_CTRL, 32'h1);
    start_cycle = cycle;
    bist_watch_from = cycle + 2;
    bist_ready_seen = -1;

    // The first compare comes more than 250 cycles after the start, so this read shows whether the
    // start cleared the last result.
    reg_read(ADDR_BIST_FAIL, fail);
    if (fail !== '0)
      error($sformatf("BIST_FAIL %h right after the start, 0 expected", fail));

    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[BIST_DONE])
        break;
      if (status[BIST_BUSY]) begin
        busy_seen = 1'b1;
        last_busy = last_request_cycle - 1;
      end else
        error($sformatf("STATUS %h during BIST: neither BIST_BUSY nor BIST_DONE", status));
      if (busy_seen && !fail_read && cycle - start_cycle > 1000) begin
        reg_read(ADDR_BIST_FAIL, fail);
        fail_read = 1'b1;
        if ((fail & ~expected_fail) !== '0)
          error($sformatf("BIST_FAIL %h during the test, %h expected at most", fail, expected_fail));
      end
      if (cycle - start_cycle > 2 * BIST_LIMIT) begin
        error("BIST_DONE not seen");
        break;
      end
    end
    cycles = int'(cycle - start_cycle);
    bist_watch_from = 64'd1 << 40;

    // The start acts at most 3 cycles before its acknowledge, and BIST_DONE is read at most 3 cycles
    // after it was set, so a full test cannot measure less than 5,157 cycles.
    if (cycles < BIST_LENGTH - 3)
      error($sformatf("BIST done %0d cycles after the start, a full test takes %0d", cycles, BIST_LENGTH));

    if (status[BIST_BUSY])
      error($sformatf("STATUS %h: BIST_BUSY with BIST_DONE", status));
    if (!busy_seen)
      error("BIST_BUSY never seen");
    if (!fail_read)
      error("BIST_FAIL not read during the test");
    if (bist_ready_seen >= 0 && bist_ready_seen <= last_busy)
      error($sformatf("input ready at cycle %0d while BIST_BUSY", bist_ready_seen));
    reg_read(ADDR_BIST_FAIL, result);
    if (result !== expected_fail)
      error($sformatf("BIST result: BIST_FAIL reads %h, expected %h", result, expected_fail));
  endtask

  // FAULT SESSIONS
  // Every macro has a session, and every fault kind meets each of the three macro sizes. The address
  // and coupling faults also touch word + 1, which must lie inside the macro.
  typedef struct {
    int fail_bit;
    bist_fault_pkg::kind_t kind;
    int word;
  } fault_session_t;

  fault_session_t fault_sessions[] = '{
    '{0, bist_fault_pkg::STUCK_AT_0, 0},
    '{1, bist_fault_pkg::STUCK_AT_1, 17},
    '{2, bist_fault_pkg::TRANSITION, 34},
    '{3, bist_fault_pkg::ADDRESS, 51},
    '{4, bist_fault_pkg::COUPLING, 68},
    '{5, bist_fault_pkg::STUCK_AT_0, 85},
    '{6, bist_fault_pkg::STUCK_AT_1, 102},
    '{7, bist_fault_pkg::TRANSITION, 119},
    '{8, bist_fault_pkg::ADDRESS, 200},
    '{9, bist_fault_pkg::COUPLING, 254},
    '{10, bist_fault_pkg::STUCK_AT_0, 255},
    '{11, bist_fault_pkg::STUCK_AT_1, 136},
    '{12, bist_fault_pkg::TRANSITION, 153},
    '{13, bist_fault_pkg::ADDRESS, 170},
    '{14, bist_fault_pkg::COUPLING, 187},
    '{15, bist_fault_pkg::STUCK_AT_0, 204},
    '{16, bist_fault_pkg::STUCK_AT_1, 221},
    '{17, bist_fault_pkg::TRANSITION, 238},
    '{18, bist_fault_pkg::STUCK_AT_0, 3},
    '{18, bist_fault_pkg::STUCK_AT_1, 60},
    '{18, bist_fault_pkg::TRANSITION, 128},
    '{18, bist_fault_pkg::ADDRESS, 254},
    '{18, bist_fault_pkg::COUPLING, 90},
    '{19, bist_fault_pkg::STUCK_AT_0, 127},
    '{19, bist_fault_pkg::TRANSITION, 64},
    '{19, bist_fault_pkg::COUPLING, 125},
    '{20, bist_fault_pkg::STUCK_AT_1, 1},
    '{20, bist_fault_pkg::ADDRESS, 126}
  };

  task automatic run_fault_session(int number);
    fault_session_t session = fault_sessions[number];
    string macro = fail_bit_macro[session.fail_bit];
    logic [31:0] expected_fail = 32'h1 << session.fail_bit;
    logic [31:0] result;
    int cycles;

    bist_fault_pkg::select(macro, session.kind, session.word);
    watchdog_limit += 2 * BIST_LENGTH;
    run_bist(cycles, result, expected_fail);
    reg_check(ADDR_STATUS, 32'h1 << BIST_DONE, 32'h0000_0317, $sformatf("STATUS after fault session %0d", number));
    $display("fault session %0d: %s, %s at word %0d: BIST_FAIL expected %06h, read %06h, %0d cycles", number,
             macro, bist_fault_pkg::kind_name(session.kind), session.word, expected_fail, result, cycles);
  endtask

  // TESTS
  task automatic test_workload();
    logic [31:0] units, stall_in, stall_out, stall_order;
    longint cycles;
    int units_total;

    void'(load_case("workload"));
    run_stream();
    cycles = last_output_cycle - first_input_cycle;
    units_total = stream_units();
    $display("FIGURE workload_cycles %0d", cycles);
    $display("FIGURE workload_units %0d", units_total);
    read_counters(units, stall_in, stall_out, stall_order);
    $display("cycles per unit: %0.2f", real'(cycles) / real'(units_total > 0 ? units_total : 1));
    if (units != units_total)
      error($sformatf("UNITS %0d, %0d units sent", units, units_total));
    if (stall_out != 0)
      error($sformatf("STALL_OUT %0d with fsw_ready always 1", stall_out));
    if (cycles > longint'(WORKLOAD_LIMIT) * units_total)
      error($sformatf("%0d cycles for %0d units, limit %0d per unit", cycles, units_total, WORKLOAD_LIMIT));
  endtask

  task automatic test_bist();
    int cycles;
    logic [31:0] status;
    logic [31:0] result;

    reg_check(ADDR_STATUS, '0, '1, "STATUS before BIST");
    reg_check(ADDR_BIST_FAIL, '0, '1, "BIST_FAIL after reset");

    // Settings first, then the header waits at the port while the test runs.
    void'(load_case("small"));
    rec_limit = 0;
    side_limit = 0;
    pictures_released = pictures.size();
    while (pictures_configured < 1)
      @(negedge clk);

    fork
      begin
        wait_cycles(40);
        rec_limit = 1 << 30;
        side_limit = 1 << 30;
      end
      begin
        wait_cycles(300);
        reg_write(ADDR_BIST_CTRL, 32'h1);
        reg_read(ADDR_STATUS, status);
        if (!status[BIST_REFUSED] || !status[BIST_BUSY])
          error($sformatf("STATUS %h after a start during BIST: refusal expected", status));
        reg_write(ADDR_STATUS, 32'h1 << BIST_REFUSED);
        reg_read(ADDR_STATUS, status);
        if (status[BIST_REFUSED])
          error($sformatf("STATUS %h: BIST_REFUSED not cleared", status));
      end
    join_none
    run_bist(cycles, result);
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles >= BIST_LIMIT)
      error($sformatf("BIST took %0d cycles, limit %0d", cycles, BIST_LIMIT));

    run_stream();
    reg_check(ADDR_STATUS, 32'h1 << BIST_DONE, 32'h0000_0317, "STATUS after the picture");

    // one faulty macro per session
    foreach (fault_sessions[i]) begin
      run_fault_session(i);
      if (i == 0) begin
        wait_cycles(3000);
        reg_check(ADDR_BIST_FAIL, 32'h1 << fault_sessions[i].fail_bit, '1, "BIST_FAIL while idle");
        reg_check(ADDR_STATUS, 32'h1 << BIST_DONE, 32'h0000_0317, "STATUS while idle");
        reg_check(ADDR_BIST_FAIL, 32'h1 << fault_sessions[i].fail_bit, '1, "BIST_FAIL after STATUS");
      end
    end

    // fault removed, then a last clean test and picture
    bist_fault_pkg::clear();
    watchdog_limit += 2 * BIST_LENGTH;
    run_bist(cycles, result);
    void'(load_case("small"));
    run_stream();
    reg_check(ADDR_STATUS, 32'h1 << BIST_DONE, 32'h0000_0317, "STATUS after the last picture");
  endtask

  task automatic test_bist_refused();
    string names[4] = '{"small", "sizes", "ctu_edges", "sao_rows"};
    int chosen = -1;
    int ctu_columns;
    int row_side, row_rec, headers;
    int cycles;
    logic [31:0] status;
    logic [31:0] result;

    // a picture with two CTU rows or more
    foreach (names[i]) begin
      clear_stream();
      if (load_case(names[i]) < 0)
        continue;
      foreach (pictures[p])
        if (pictures[p].height > 128 && chosen < 0)
          chosen = p;
      if (chosen >= 0) begin
        clear_stream();
        void'(load_case(names[i], chosen));
        break;
      end
    end
    if (chosen < 0) begin
      error("no case has a picture with two CTU rows");
      return;
    end

    // stop both links at the second CTU row
    ctu_columns = (pictures[0].width + 127) / 128;
    headers = 0;
    row_side = -1;
    foreach (side_stream[i])
      if (side_stream[i][95:94] == 2'b11) begin
        if (headers == ctu_columns && row_side < 0)
          row_side = i;
        headers++;
      end
    row_rec = 6 * (pictures[0].width / 8) * 16;
    rec_limit = row_rec;
    side_limit = row_side;
    ready_percent = 80;
    pictures_released = 1;

    // start in mid-picture
    wait_picture_started(0);
    while (rec_taken < row_rec / 2)
      @(negedge clk);
    reg_write(ADDR_BIST_CTRL, 32'h1);
    reg_read(ADDR_STATUS, status);
    if (!status[BIST_REFUSED] || status[BIST_BUSY] || !status[PICTURE])
      error($sformatf("STATUS %h after a start in mid-picture: refusal expected", status));
    clear_status();
    reg_check(ADDR_STATUS, 32'h1 << PICTURE, 32'h0000_0317, "STATUS cleared");

    // start between CTU rows
    while (rec_taken < row_rec || side_taken < row_side)
      @(negedge clk);
    while (cycle - last_output_cycle < 200)
      @(negedge clk);
    reg_write(ADDR_BIST_CTRL, 32'h1);
    reg_read(ADDR_STATUS, status);
    if (!status[BIST_REFUSED] || status[BIST_BUSY] || !status[PICTURE])
      error($sformatf("STATUS %h after a start between CTU rows: refusal expected", status));
    clear_status();
    rec_limit = 1 << 30;
    side_limit = 1 << 30;

    // start after the last output beat
    run_stream();
    reg_check(ADDR_STATUS, '0, 32'h0000_0317, "STATUS after the picture");
    run_bist(cycles, result);
    reg_check(ADDR_STATUS, 32'h1 << BIST_DONE, 32'h0000_0317, "STATUS after BIST");
  endtask

  task automatic test_reset();
    logic [31:0] value;
    for (int i = 0; i < 4; i++)
      void'(load_case("small", 0));
    gap_percent = 10;
    ready_percent = 70;

    // reset in mid-traffic
    pictures_released = 1;
    wait_picture_started(0);
    while (rec_taken < (pictures[0].rec_first + pictures[0].rec_end) / 2)
      @(negedge clk);
    apply_reset(RESET_CYCLES);
    reg_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      error($sformatf("ID %h after reset", value));
    reg_check(ADDR_PIC_SIZE, PIC_SIZE_RESET, '1, "PIC_SIZE after reset");
    wait_inputs_taken(0);
    wait_cycles(100);

    // a full picture
    pictures_released = 2;
    wait_picture_complete(1);
    wait_inputs_taken(1);

    // reset right after a first-CTU header
    pictures_released = 3;
    wait_picture_started(2);
    apply_reset(RESET_CYCLES);
    wait_inputs_taken(2);
    wait_cycles(100);

    pictures_released = 4;
    run_stream();
    if (pictures_lost != 2)
      error($sformatf("%0d pictures lost to reset, 2 expected", pictures_lost));
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] units, stall_in, stall_out, stall_order;
    logic [31:0] sizes[5];
    logic [31:0] good_size;
    logic [9:0] unused[8] = '{10'h007, 10'h008, 10'h00F, 10'h014, 10'h020, 10'h101, 10'h204, 10'h3FF};

    // reset values
    reg_check(ADDR_ID, ID_VALUE, '1, "ID");
    reg_check(ADDR_PIC_SIZE, PIC_SIZE_RESET, '1, "PIC_SIZE reset");
    reg_check(ADDR_PIC_CFG, '0, '1, "PIC_CFG reset");
    reg_check(ADDR_PIC_CHROMA, '0, '1, "PIC_CHROMA reset");
    reg_check(ADDR_STATUS, '0, '1, "STATUS reset");
    reg_check(ADDR_BIST_FAIL, '0, '1, "BIST_FAIL reset");
    reg_check(ADDR_UNITS, '0, '1, "UNITS reset");
    reg_check(ADDR_STALL_OUT, '0, '1, "STALL_OUT reset");
    reg_check(ADDR_STALL_ORDER, '0, '1, "STALL_ORDER reset");

    // read back
    reg_write(ADDR_PIC_CFG, '1);
    reg_check(ADDR_PIC_CFG, 32'h001F_1F01, '1, "PIC_CFG all ones");
    reg_write(ADDR_PIC_CFG, 32'h0018_0700);
    reg_check(ADDR_PIC_CFG, 32'h0018_0700, '1, "PIC_CFG offsets");
    reg_write(ADDR_PIC_CHROMA, '1);
    reg_check(ADDR_PIC_CHROMA, 32'h0000_3F3F, '1, "PIC_CHROMA all ones");
    reg_write(ADDR_PIC_CHROMA, 32'h0000_1030);
    reg_check(ADDR_PIC_CHROMA, 32'h0000_1030, '1, "PIC_CHROMA deltas");
    reg_write(ADDR_PIC_SIZE, {3'd0, 13'd8, 3'd0, 13'd8});
    reg_check(ADDR_PIC_SIZE, {3'd0, 13'd8, 3'd0, 13'd8}, '1, "PIC_SIZE 8x8");
    reg_write(ADDR_PIC_SIZE, PIC_SIZE_RESET);
    reg_check(ADDR_PIC_SIZE, PIC_SIZE_RESET, '1, "PIC_SIZE 7680x4320");
    good_size = {3'd0, 13'd1088, 3'd0, 13'd1920};
    reg_write(ADDR_PIC_SIZE, good_size);
    reg_check(ADDR_PIC_SIZE, good_size, '1, "PIC_SIZE 1920x1088");
    reg_check(ADDR_STATUS, '0, '1, "STATUS after accepted sizes");

    // refused sizes
    sizes[0] = {3'd0, 13'd1088, 3'd0, 13'd8000};
    sizes[1] = {3'd0, 13'd1366, 3'd0, 13'd1920};
    sizes[2] = {3'd0, 13'd1088, 3'd0, 13'd0};
    sizes[3] = {3'd0, 13'd4328, 3'd0, 13'd1920};
    sizes[4] = {3'd0, 13'd0, 3'd0, 13'd1924};
    foreach (sizes[i]) begin
      reg_write(ADDR_PIC_SIZE, sizes[i]);
      reg_check(ADDR_PIC_SIZE, good_size, '1, $sformatf("PIC_SIZE after refused %h", sizes[i]));
      reg_check(ADDR_STATUS, 32'h1 << SIZE_ERR, '1, $sformatf("SIZE_ERR after %h", sizes[i]));
      reg_write(ADDR_STATUS, 32'hFFFF_FFFE);
      reg_check(ADDR_STATUS, 32'h1 << SIZE_ERR, '1, "SIZE_ERR kept by a write of 0");
      reg_write(ADDR_STATUS, 32'h1 << SIZE_ERR);
      reg_check(ADDR_STATUS, '0, '1, "SIZE_ERR cleared");
    end

    // other refusals and the read-only registers
    reg_write(ADDR_ID, 32'h0);
    reg_check(ADDR_ID, ID_VALUE, '1, "ID after a write");
    reg_write(ADDR_BIST_FAIL, '1);
    reg_check(ADDR_BIST_FAIL, '0, '1, "BIST_FAIL after a write");
    reg_write(ADDR_UNITS, 32'h1234_5678);
    reg_check(ADDR_UNITS, '0, '1, "UNITS after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDR_STATUS, '0, '1, "STATUS after writing ones");

    // unused addresses
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hA5A5_5A5A);
      reg_check(unused[i], '0, '1, $sformatf("unused 0x%03h", unused[i]));
    end
    reg_check(ADDR_PIC_SIZE, good_size, '1, "PIC_SIZE after unused writes");
    reg_check(ADDR_PIC_CFG, 32'h0018_0700, '1, "PIC_CFG after unused writes");
    reg_check(ADDR_PIC_CHROMA, 32'h0000_1030, '1, "PIC_CHROMA after unused writes");
    reg_check(ADDR_STATUS, '0, '1, "STATUS after unused writes");

    // counters move, and writes during a picture wait for the next one
    void'(load_case("small", 0));
    gap_percent = 30;
    ready_percent = 50;
    rec_limit = pictures[0].rec_first + 6;
    pictures_released = pictures.size();
    wait_picture_started(0);
    reg_write(ADDR_PIC_SIZE, {3'd0, 13'd16, 3'd0, 13'd24});
    reg_check(ADDR_PIC_SIZE, {3'd0, 13'd16, 3'd0, 13'd24}, '1, "PIC_SIZE in a picture");
    reg_write(ADDR_PIC_CFG, 32'h0008_0801);
    reg_check(ADDR_PIC_CFG, 32'h0008_0801, '1, "PIC_CFG in a picture");
    reg_write(ADDR_PIC_CHROMA, 32'h0000_0F0F);
    reg_check(ADDR_PIC_CHROMA, 32'h0000_0F0F, '1, "PIC_CHROMA in a picture");
    reg_check(ADDR_STATUS, 32'h1 << PICTURE, 32'h0000_0317, "STATUS in a picture");
    rec_limit = 1 << 30;
    run_stream();
    reg_check(ADDR_STATUS, '0, 32'h0000_0317, "STATUS after the picture");
    read_counters(units, stall_in, stall_out, stall_order);
    if (units != stream_units())
      error($sformatf("UNITS %0d, %0d units sent", units, stream_units()));
    if (stall_in == 0)
      error("STALL_IN did not move with input gaps");
    if (stall_out == 0)
      error("STALL_OUT did not move with output stalls");
  endtask

  task automatic test_stress();
    int first;
    first = load_case("sizes");
    void'(load_case("two_pict"));
    gap_percent = 25;
    ready_percent = 60;
    lag_alternate = 1'b1;
    lag_rec = 1'b1;
    lag_side = 1'b0;
    stall_armed = 1'b1;
    stall_at_beat = pictures[first].out_count / 3;
    run_stream();
  endtask

  task automatic test_stray();
    logic [31:0] status;
    add_stray(12, 3);
    void'(load_case("small"));
    add_unused_side_beat(0, 2);
    add_unused_side_beat(0, pictures[0].side_end - pictures[0].side_first - 2);
    ready_percent = 80;
    run_stream();
    reg_read(ADDR_STATUS, status);
    if (!status[SIDE_ERR])
      error($sformatf("STATUS %h: SIDE_ERR not set by an unused side beat", status));
    reg_write(ADDR_STATUS, 32'h1 << SIDE_ERR);
    reg_check(ADDR_STATUS, '0, 32'h0000_0317, "SIDE_ERR cleared");
  endtask

  // Only a picture of the full width uses the last words of the luma line buffers.
  task automatic test_wide();
    void'(load_case("wide"));
    add_plain_picture(7680, 264);
    ready_percent = 80;
    run_stream();
  endtask

  task automatic test_case(string name);
    void'(load_case(name));
    ready_percent = 80;
    run_stream();
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    foreach (random_state[i])
      random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * (i + 1);
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    apply_reset(20);
    wait_cycles(8);
    sequencer_on = 1'b1;

    case (test_name)
      "workload": begin
        ready_percent = 100;
        test_workload();
      end
      "bist": test_bist();
      "bist_refused": test_bist_refused();
      "reset": test_reset();
      "regs": test_regs();
      "stress": test_stress();
      "stray": test_stray();
      "wide": test_wide();
      "grading", "sao_rows", "ctu_edges", "small", "sizes", "two_pict", "corners": test_case(test_name);
      default: error($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (fsw_valid === 1'b1)
      error("fsw_valid after the last expected beat");
    finish_run();
  end

endmodule
