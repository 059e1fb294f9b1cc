module tb_core;
  import ilf_pkg::*;

  localparam int MAX_BEATS = 1 << 18;

  logic clk = 1'b0;
  always #1 clk = ~clk;
  logic rst;
  logic scan_en = 1'b0;

  // CASE
  logic [31:0] meta [64];
  logic [159:0] samples [MAX_BEATS];
  logic [95:0] sides [MAX_BEATS];
  logic [187:0] expected [MAX_BEATS];
  int sample_count;
  int side_count;
  int out_count;
  int pictures;
  int side_unit [MAX_BEATS];
  int picture_of_side [MAX_BEATS];
  int picture_of_sample [MAX_BEATS];
  int beats_of_picture [8];
  int units_total;

  // DUT
  logic smp_valid, smp_ready;
  logic [159:0] smp_data;
  logic side_valid, side_ready;
  logic [1:0] side_kind;
  logic [93:0] side_payload;
  pic_cfg_t side_cfg;
  logic out_valid, out_ready, out_last;
  logic [27:0] out_tag;
  logic [159:0] out_data;
  logic out_idle, pic_start, unit_taken, stall_in, stall_order;

  logic [9:0] lbl_ce, lbl_we;
  logic [9:0][7:0] lbl_addr;
  logic [9:0][127:0] lbl_wdata, lbl_rdata;
  logic [7:0] lbc_ce, lbc_we;
  logic [7:0][7:0] lbc_addr;
  logic [7:0][127:0] lbc_wdata, lbc_rdata;
  logic ep_ce, ep_we, csl_ce, csl_we, csc_ce, csc_we;
  logic [7:0] ep_addr;
  logic [6:0] csl_addr, csc_addr;
  logic [63:0] ep_wdata, ep_rdata, csl_wdata, csl_rdata, csc_wdata, csc_rdata;

  ilf_window #(.LANES(4)) u_dut (.*);

  // MEMORIES
  for (genvar m = 0; m < 10; m++) begin : g_luma
    sram_256x128 u_mem (
      .clk(clk), .scan_en(1'b0), .ce(lbl_ce[m]), .we(lbl_we[m]), .addr(lbl_addr[m]), .wdata(lbl_wdata[m]),
      .rdata(lbl_rdata[m]), .bist_sel(1'b0), .bist_ce(1'b0), .bist_we(1'b0), .bist_addr(8'd0), .bist_bg(1'b0),
      .bist_pol(1'b0), .bist_clr(1'b0), .bist_fail());
  end
  for (genvar m = 0; m < 8; m++) begin : g_chroma
    sram_256x128 u_mem (
      .clk(clk), .scan_en(1'b0), .ce(lbc_ce[m]), .we(lbc_we[m]), .addr(lbc_addr[m]), .wdata(lbc_wdata[m]),
      .rdata(lbc_rdata[m]), .bist_sel(1'b0), .bist_ce(1'b0), .bist_we(1'b0), .bist_addr(8'd0), .bist_bg(1'b0),
      .bist_pol(1'b0), .bist_clr(1'b0), .bist_fail());
  end
  sram_256x64 u_edge_params (
    .clk(clk), .scan_en(1'b0), .ce(ep_ce), .we(ep_we), .addr(ep_addr), .wdata(ep_wdata), .rdata(ep_rdata),
    .bist_sel(1'b0), .bist_ce(1'b0), .bist_we(1'b0), .bist_addr(8'd0), .bist_bg(1'b0), .bist_pol(1'b0),
    .bist_clr(1'b0), .bist_fail());
  sram_128x64 u_colstore_luma (
    .clk(clk), .scan_en(1'b0), .ce(csl_ce), .we(csl_we), .addr(csl_addr), .wdata(csl_wdata), .rdata(csl_rdata),
    .bist_sel(1'b0), .bist_ce(1'b0), .bist_we(1'b0), .bist_addr(8'd0), .bist_bg(1'b0), .bist_pol(1'b0),
    .bist_clr(1'b0), .bist_fail());
  sram_128x64 u_colstore_chroma (
    .clk(clk), .scan_en(1'b0), .ce(csc_ce), .we(csc_we), .addr(csc_addr), .wdata(csc_wdata), .rdata(csc_rdata),
    .bist_sel(1'b0), .bist_ce(1'b0), .bist_we(1'b0), .bist_addr(8'd0), .bist_bg(1'b0), .bist_pol(1'b0),
    .bist_clr(1'b0), .bist_fail());

  // SETTINGS OF A PICTURE
  function automatic pic_cfg_t settings_of(int p);
    pic_cfg_t c;
    logic [31:0] size, config_word, chroma;
    size = meta[6 + 5 * p];
    config_word = meta[7 + 5 * p];
    chroma = meta[8 + 5 * p];
    c.width = size[12:0];
    c.height = size[28:16];
    c.bit8 = config_word[0];
    c.alpha_offset = config_word[12:8];
    c.beta_offset = config_word[20:16];
    c.cb_delta = chroma[5:0];
    c.cr_delta = chroma[13:8];
    return c;
  endfunction

  function automatic int cells_of(int p);
    pic_cfg_t c;
    int w, h;
    c = settings_of(p);
    w = int'(c.width);
    h = int'(c.height);
    return (1 + (w - 3 + 3) / 4) * (h / 4) + 2 * (w / 8) * (1 + (h / 2 - 1 + 3) / 4);
  endfunction

  // STIMULUS
  int valid_percent;
  int ready_percent;
  int smp_next;
  int side_next;
  int seed;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic bit sample_allowed(int i);
    int unit_index;
    int p;
    unit_index = i / 6;
    p = picture_of_sample[i];
    if (side_next <= meta[4 + 5 * p])
      return 1'b0;
    if (side_next < side_count && side_unit[side_next] <= unit_index - 2)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit side_allowed(int j);
    int p;
    p = picture_of_side[j];
    if (j == int'(meta[4 + 5 * p]) && smp_next < int'(meta[5 + 5 * p]))
      return 1'b0;
    if (smp_next < 6 * (side_unit[j] - 1))
      return 1'b0;
    return 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
      side_valid <= 1'b0;
      smp_next <= 0;
      side_next <= 0;
    end else begin
      if (smp_valid && smp_ready) begin
        smp_next <= smp_next + 1;
        smp_valid <= 1'b0;
      end
      if (side_valid && side_ready) begin
        side_next <= side_next + 1;
        side_valid <= 1'b0;
      end
      if (!smp_valid || smp_ready) begin
        int i;
        i = smp_valid && smp_ready ? smp_next + 1 : smp_next;
        if (i < sample_count && sample_allowed(i) && chance(valid_percent)) begin
          smp_valid <= 1'b1;
          smp_data <= samples[i];
        end
      end
      if (!side_valid || side_ready) begin
        int j;
        j = side_valid && side_ready ? side_next + 1 : side_next;
        if (j < side_count && side_allowed(j) && chance(valid_percent)) begin
          side_valid <= 1'b1;
          side_kind <= sides[j][95:94];
          side_payload <= sides[j][93:0];
          side_cfg <= settings_of(picture_of_side[j]);
        end
      end
    end
  end

  always_ff @(posedge clk)
    out_ready <= chance(ready_percent);

  // CHECK
  int started;
  int finished;
  int received;
  int errors;
  int cycles;
  int units;
  int stalls_in;
  int stalls_order;
  int first_cycle;
  int last_cycle;
  bit seen [int];
  logic [159:0] want [int];
  int picture_out;
  int picture_received;

  assign out_idle = started == finished;

  task automatic load_picture(int p);
    int first;
    first = 0;
    for (int q = 0; q < p; q++)
      first += beats_of_picture[q];
    seen.delete();
    want.delete();
    for (int k = first; k < first + beats_of_picture[p]; k++) begin
      int tag;
      tag = int'(expected[k][187:160]);
      if (want.exists(tag))
        $error("case has tag %h twice", tag);
      want[tag] = expected[k][159:0];
    end
    picture_received = 0;
  endtask

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 0;
      finished <= 0;
    end else begin
      cycles <= cycles + 1;
      if (pic_start) begin
        started <= started + 1;
        if (started == 0)
          first_cycle <= cycles;
      end
      if (unit_taken)
        units <= units + 1;
      if (stall_in)
        stalls_in <= stalls_in + 1;
      if (stall_order)
        stalls_order <= stalls_order + 1;
      if (out_valid && out_ready) begin
        int tag;
        tag = int'(out_tag);
        received <= received + 1;
        if (!want.exists(tag)) begin
          if (errors < 20)
            $display("ERROR picture %0d: unexpected tag %h (comp %0d x %0d y %0d)", picture_out, tag,
                     out_tag[27:26], out_tag[25:13], out_tag[12:0]);
          errors <= errors + 1;
        end else begin
          if (seen.exists(tag)) begin
            if (errors < 20)
              $display("ERROR picture %0d: tag %h twice", picture_out, tag);
            errors <= errors + 1;
          end
          seen[tag] = 1'b1;
          if (want[tag] !== out_data) begin
            if (errors < 20) begin
              $display("ERROR picture %0d: comp %0d x %0d y %0d", picture_out, out_tag[27:26], out_tag[25:13],
                       out_tag[12:0]);
              for (int r = 0; r < 4; r++)
                $display("  row %0d got %4d %4d %4d %4d  want %4d %4d %4d %4d", r,
                         out_data[40 * r +: 10], out_data[40 * r + 10 +: 10], out_data[40 * r + 20 +: 10],
                         out_data[40 * r + 30 +: 10], want[tag][40 * r +: 10], want[tag][40 * r + 10 +: 10],
                         want[tag][40 * r + 20 +: 10], want[tag][40 * r + 30 +: 10]);
            end
            errors <= errors + 1;
          end
        end
        picture_received = picture_received + 1;
        if (out_last) begin
          if (picture_received != beats_of_picture[picture_out]) begin
            $display("ERROR picture %0d: last beat after %0d of %0d beats", picture_out, picture_received,
                     beats_of_picture[picture_out]);
            errors <= errors + 1;
          end
          finished <= finished + 1;
          last_cycle <= cycles;
          picture_out = picture_out + 1;
          if (picture_out < pictures)
            load_picture(picture_out);
        end
      end
    end
  end

  // TRACE OF ONE STEP WINDOW
  int trace_ux;
  int trace_uy;

  always_ff @(posedge clk) begin
    if (u_dut.u_deblock.hand && int'(u_dut.hand_ux) == trace_ux && int'(u_dut.hand_uy) == trace_uy) begin
      $display("step %0d %0d window", trace_ux, trace_uy);
      for (int r = 0; r < 10; r++) begin
        string line;
        line = "";
        for (int c = 0; c < 10; c++)
          line = {line, $sformatf(" %4d", u_dut.window[r][c])};
        $display(" %s", line);
      end
      for (int comp = 0; comp < 2; comp++)
        for (int r = 0; r < 6; r++) begin
          string line;
          line = "";
          for (int c = 0; c < 6; c++)
            line = {line, $sformatf(" %4d", u_dut.window_chroma[comp][r][c])};
          $display(" %0d %s", comp, line);
        end
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("trace_ux=%d", trace_ux))
      trace_ux = -1;
    if (!$value$plusargs("trace_uy=%d", trace_uy))
      trace_uy = -1;
  end

  initial begin
    string folder;
    int limit;
    int unit_counter;

    if (!$value$plusargs("case=%s", folder))
      $fatal(1, "no +case=");
    if (!$value$plusargs("valid=%d", valid_percent))
      valid_percent = 100;
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 100;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    $readmemh({folder, "/meta.memh"}, meta);
    sample_count = int'(meta[0]);
    side_count = int'(meta[1]);
    out_count = int'(meta[2]);
    pictures = int'(meta[3]);
    $readmemh({folder, "/rec.memh"}, samples, 0, sample_count - 1);
    $readmemh({folder, "/side.memh"}, sides, 0, side_count - 1);
    $readmemh({folder, "/out.memh"}, expected, 0, out_count - 1);

    unit_counter = 0;
    for (int j = 0; j < side_count; j++) begin
      int p;
      p = 0;
      for (int q = 0; q < pictures; q++)
        if (j >= int'(meta[4 + 5 * q]))
          p = q;
      picture_of_side[j] = p;
      side_unit[j] = unit_counter;
      if (sides[j][95:94] == SIDE_RECORD)
        unit_counter++;
    end
    units_total = unit_counter;
    for (int i = 0; i < sample_count; i++) begin
      int p;
      p = 0;
      for (int q = 0; q < pictures; q++)
        if (i >= int'(meta[5 + 5 * q]))
          p = q;
      picture_of_sample[i] = p;
    end
    limit = 0;
    for (int p = 0; p < pictures; p++) begin
      beats_of_picture[p] = cells_of(p);
      limit += beats_of_picture[p];
    end
    if (limit != out_count)
      $fatal(1, "cell count %0d does not match %0d expected beats", limit, out_count);

    errors = 0;
    received = 0;
    cycles = 0;
    units = 0;
    stalls_in = 0;
    stalls_order = 0;
    picture_out = 0;
    load_picture(0);

    rst = 1'b1;
    repeat (8) @(posedge clk);
    rst = 1'b0;

    limit = 200 * sample_count + 20000;
    while (finished < pictures && cycles < limit)
      @(posedge clk);
    repeat (20) @(posedge clk);

    if (finished < pictures) begin
      $display("ERROR timeout: %0d of %0d pictures, %0d of %0d beats, %0d of %0d units", finished, pictures,
               received, out_count, units, units_total);
      errors++;
    end
    if (received != out_count) begin
      $display("ERROR %0d beats received, %0d expected", received, out_count);
      errors++;
    end
    $display("units %0d, beats %0d, cycles %0d, cycles per unit %0.2f, stall_in %0d, stall_order %0d",
             units, received, last_cycle - first_cycle,
             real'(last_cycle - first_cycle) / real'(units_total), stalls_in, stalls_order);
    if (errors == 0)
      $display("RESULT %s PASS", folder);
    else
      $display("RESULT %s FAIL (%0d errors)", folder, errors);
    $finish;
  end

endmodule
