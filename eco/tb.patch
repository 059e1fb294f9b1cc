--- a/tb/README.rst
+++ b/tb/README.rst
@@ -86,10 +86,26 @@
      - sample and record beats before the first header are taken and dropped; two beats of the unused side kind inside case ``small`` set ``SIDE_ERR`` and change no output; W1C of ``SIDE_ERR``
    * - ``+test=corners +seed=9``
      - case ``corners``: every pair of vertically adjacent SAO types at every CTU column modulo 3, then an 8x8 and a 136x136 picture; 80% ``fsw_ready``
+   * - ``+test=deblock_off``
+     - cases ``deblock_off`` and ``deblock_overlap`` back to back with ``fsw_ready`` always 1: A, B and C at 16x8 and then at 32x24, with ``DEBLOCK_OFF`` set in B only; prints for every header the cycle it was taken and the state of the picture before it; fails unless the 16x8 C's header is taken with A and B in flight, and unless the 32x24 B's and C's headers are taken within 2 cycles of the previous picture's last sample beat with 18 or more of its beats outstanding
+   * - ``+test=deblock_cleared``
+     - B of each of the two cases three times, one picture at a time with ``fsw_ready`` always 1: with ``DEBLOCK_OFF`` against case ``deblock_cleared`` (B with every record's boundary flags cleared), with record bits [11:4] and ``DEBLOCK_OFF`` cleared by the bench against B's own case, and filtered; fails when the filtered and unfiltered B of the case are alike, or when the three take different numbers of cycles from the header to the last beat
+   * - ``+test=deblock_write``
+     - case ``deblock_overlap`` and then the filtered 32x24 B of ``deblock_cleared``, with the test writing every register itself: a write of ``DEBLOCK_OFF`` in mid-picture 0 applies to picture 1, a write acknowledged 2 cycles after picture 1's header applies to picture 2, and a write in mid-picture 2 is replaced by one acknowledged in the cycle after picture 3's header, which applies to picture 3; fails when the planned distance from a header to an acknowledge is not met
+   * - ``+test=deblock_reset``
+     - a 16-cycle reset in mid-picture with ``DEBLOCK_OFF`` set; ``PIC_CFG`` reads 0 after it, and the next picture, for which the bench writes no ``PIC_CFG``, must come out filtered; the picture after it sets the bit again
+   * - ``+test=deblock_bist``
+     - BIST with ``DEBLOCK_OFF`` at 0 and then at 1, each with the checks of a clean test above; prints the BIST cycle count for both and fails when they differ; the bit is kept through the test; then B and A of case ``deblock_off`` at 80% ``fsw_ready``
+   * - ``+test=deblock_regs``
+     - ``ID`` reads 0x4246_4932 and ignores a write, ``PIC_CFG`` resets to 0 and reads back bit 1 as written, alone and beside the other fields
 
 ``+test=small``, ``+test=sizes`` and ``+test=two_pict`` also play those
 cases alone, and ``+cases=DIR`` reads the cases from another folder.
 
+The ``deblock_`` runs check the ``DEBLOCK_OFF`` control of release 1.3 and form their own set,
+played by ``tools/run_bench.sh --runs eco``. Every picture of their cases changes when the control
+is turned over, and each of the runs fails on a block without the control.
+
 A picture of the full width is the only one that uses the top address of the last two luma line
 buffers (columns 7674 to 7679). It has three CTU rows, so the line buffers are written by the
 second CTU row while that row still reads the words written by the first.
@@ -100,6 +116,33 @@
                  "+test=stress +seed=3", "+test=wide +seed=4", "+test=grading +seed=5",
                  "+test=sao_rows +seed=6", "+test=ctu_edges +seed=7", "+test=stray +seed=8", "+test=corners +seed=9"]
 
+Pictures that overlap
+~~~~~~~~~~~~~~~~~~~~~
+
+Once the side link has taken every record of a picture, its next beat is the next picture's
+first-CTU header, and the header waits only for the last sample beat of the picture and for the
+register writes of its settings. The ``deblock_off`` run prints where each header falls, in cycles
+of the run:
+
+============ ====== ======================= ============ ===================== ==========
+Picture      Header Last sample beat of the Outstanding  Last beat of the      Pictures
+                    picture before          beats        picture before        in flight
+============ ====== ======================= ============ ===================== ==========
+B at 16x8    73     63                      18 of 18     232                   1
+C at 16x8    95     85                      18 of 18     408                   2
+B at 32x24   843    842                     47 of 86     1096                  1
+C at 32x24   1355   1354                    47 of 86     1608                  1
+============ ====== ======================= ============ ===================== ==========
+
+At 32x24 B's header is taken in the cycle after A's last sample beat, and A's last beat leaves 253
+cycles later, about ten core steps of 24 cycles. A's last three units, its last right flush step and
+its bottom flush row are graded and filtered in that time, after B's settings were copied with B's
+header. Larger pictures show the same three units. We use 32x24 because each of its last three
+units has a vertical luma edge and together they hold chroma edges of both directions.
+
+At 16x8 the register writes for each picture hold its header back by 10 cycles, and C's header is
+still taken before the first beat of A leaves.
+
 Memory faults
 -------------
 
@@ -212,7 +255,7 @@
 project simulator instead (see ``tools/README.rst``).
 
 ``tools/run_bench.sh --runs bist`` plays the ``+test=bist`` run alone, and ``make bist-fault`` runs it
-in Verilator.
+in Verilator. ``tools/run_bench.sh --runs eco`` plays the ``deblock_`` runs.
 
 The clock gates instantiate a kit cell. ``tb/cells`` holds a latch model of it, which the run script
 offers as a library, so it is used only where nothing else defines the cell. The unit benches list
@@ -244,3 +287,16 @@
 test=corners,seed=9          0.6
 all runs                     8.0
 ============================ ========
+
+The ``deblock_`` runs, measured alike on the RTL with ``eco/rtl.patch`` applied:
+
+============================ ========
+Run                          Seconds
+============================ ========
+test=deblock_off             0.02
+test=deblock_cleared         0.03
+test=deblock_write           0.02
+test=deblock_reset           0.01
+test=deblock_bist            0.09
+test=deblock_regs            0.01
+============================ ========
--- a/tb/bigfork_ilf_tb.sv
+++ b/tb/bigfork_ilf_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [9:0] ADDR_STALL_OUT = 10'h012;
   localparam logic [9:0] ADDR_STALL_ORDER = 10'h013;
 
-  localparam logic [31:0] ID_VALUE = 32'h4246_4931;
+  localparam logic [31:0] ID_VALUE = 32'h4246_4932;
   localparam logic [31:0] PIC_SIZE_RESET = {3'd0, 13'd4320, 3'd0, 13'd7680};
 
   localparam int SIZE_ERR = 0;
@@ -25,6 +25,7 @@
   localparam int PICTURE = 4;
   localparam int BIST_BUSY = 8;
   localparam int BIST_DONE = 9;
+  localparam int DEBLOCK_OFF = 1;        // PIC_CFG bit
 
   // BIST_FAIL BITS
   localparam int MACROS = 21;
@@ -420,6 +421,7 @@
   int side_taken = 0;
   int rec_limit = 1 << 30;
   int side_limit = 1 << 30;
+  int header_release = 1 << 30;          // first-CTU headers of this picture and later are held
   int rec_picture = 0;                   // picture of the next sample beat
   int side_picture = 0;                  // picture whose first-CTU header comes next
   int pictures_started = 0;
@@ -462,7 +464,8 @@
       return 1'b0;
     unit = side_unit[side_taken];
     if (side_picture < pictures.size() && side_taken == pictures[side_picture].side_first) begin
-      if (rec_taken < pictures[side_picture].rec_first || side_picture >= pictures_configured)
+      if (rec_taken < pictures[side_picture].rec_first || side_picture >= pictures_configured ||
+          side_picture >= header_release)
         return 1'b0;
     end
     if (rec_taken / 6 < unit - 1)
@@ -484,6 +487,13 @@
   int beats_checked = 0;
   longint last_output_cycle = -1;
 
+  // PICTURE TIMING
+  longint header_cycle[int];             // first-CTU header taken
+  longint last_sample_cycle[int];
+  longint complete_cycle[int];           // last output beat taken
+  int beats_behind[int];                 // beats of the picture in flight when the header was taken
+  int pictures_behind[int];              // earlier pictures still in flight then
+
   function automatic void close_picture();
     if (score_picture >= 0 && !score_lost && expected.num() != 0)
       error($sformatf("picture %0d: %0d output beats missing before the next picture's",
@@ -562,6 +572,7 @@
       expected.delete(tag);
       beats_checked++;
       if (expected.num() == 0) begin
+        complete_cycle[score_picture] = cycle;
         pictures_complete++;
         if (score_queue.size() != 0)
           open_picture(score_queue.pop_front());
@@ -582,6 +593,7 @@
   bit ack_last = 1'b0;
   longint bist_watch_from = 64'd1 << 40;
   longint bist_ready_seen = -1;
+  longint bist_start_ack = -1;
 
   always @(posedge clk) begin
     bit rec_hold, side_hold;
@@ -646,14 +658,20 @@
       rec_taken++;
       rec_idle = 0;
       last_progress = cycle;
-      while (rec_picture < pictures.size() && rec_taken >= pictures[rec_picture].rec_end)
+      while (rec_picture < pictures.size() && rec_taken >= pictures[rec_picture].rec_end) begin
+        last_sample_cycle[rec_picture] = cycle;
         rec_picture++;
+      end
     end
 
     if (side_valid && side_ready === 1'b1) begin
       if (first_input_cycle < 0)
         first_input_cycle = cycle;
       if (side_picture < pictures.size() && side_taken == pictures[side_picture].side_first) begin
+        header_cycle[side_picture] = cycle;
+        beats_behind[side_picture] = (score_picture >= 0 && !score_lost) ? expected.num() : 0;
+        pictures_behind[side_picture] = score_queue.size() +
+                                        (score_picture >= 0 && !score_lost && expected.num() != 0);
         queue_picture(side_picture);
         side_picture++;
         pictures_started++;
@@ -709,6 +727,7 @@
   int ticket_next = 0;
   int ticket_served = 0;
   longint last_request_cycle = 0;
+  longint last_ack_cycle = 0;
 
   task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata);
@@ -735,6 +754,7 @@
       @(negedge clk);
       latency++;
     end while (reg_ack !== 1'b1 && latency < 1000);
+    last_ack_cycle = cycle;
     rdata = reg_rdata;
     last_progress = cycle;
     @(negedge clk);
@@ -772,6 +792,7 @@
   // The settings of picture p are written once the header of picture p-1 was taken, and the driver
   // holds the header of picture p until they are.
   bit sequencer_on = 1'b0;
+  bit write_pic_cfg = 1'b1;              // 0 leaves PIC_CFG as it is
 
   initial begin : sequencer
     int p;
@@ -783,7 +804,8 @@
       if (p < pictures.size() && p < pictures_released && pictures_started >= p) begin
         resets = reset_count;
         reg_write(ADDR_PIC_SIZE, pictures[p].size);
-        reg_write(ADDR_PIC_CFG, pictures[p].cfg);
+        if (write_pic_cfg)
+          reg_write(ADDR_PIC_CFG, pictures[p].cfg);
         reg_write(ADDR_PIC_CHROMA, pictures[p].chroma);
         reg_check(ADDR_PIC_SIZE, pictures[p].size, '1, $sformatf("picture %0d size", p));
         if (resets == reset_count && pictures_configured == p)
@@ -882,6 +904,7 @@
     bit fail_read = 1'b0;
 
     reg_write(ADDR_BIST_CTRL, 32'h1);
+    bist_start_ack = last_ack_cycle;
     start_cycle = cycle;
     bist_watch_from = cycle + 2;
     bist_ready_seen = -1;
@@ -1205,7 +1228,7 @@
 
     // read back
     reg_write(ADDR_PIC_CFG, '1);
-    reg_check(ADDR_PIC_CFG, 32'h001F_1F01, '1, "PIC_CFG all ones");
+    reg_check(ADDR_PIC_CFG, 32'h001F_1F03, '1, "PIC_CFG all ones");
     reg_write(ADDR_PIC_CFG, 32'h0018_0700);
     reg_check(ADDR_PIC_CFG, 32'h0018_0700, '1, "PIC_CFG offsets");
     reg_write(ADDR_PIC_CHROMA, '1);
@@ -1326,6 +1349,285 @@
     run_stream();
   endtask
 
+  // DEBLOCK_OFF
+  // Expected beats of picture p of a case, found as load_case finds them.
+  function automatic void case_beats(string name, int p, output logic [187:0] beats[$]);
+    string folder = {cases_dir, "/", name, "/"};
+    int offset = 0;
+    int count;
+
+    beats.delete();
+    for (int i = 0; i < 4096; i++)
+      case_meta[i] = '0;
+    $readmemh({folder, "meta.memh"}, case_meta);
+    if (p >= case_meta[3]) begin
+      error($sformatf("case %s has no picture %0d", name, p));
+      return;
+    end
+    case_out.delete();
+    $readmemh({folder, "out.memh"}, case_out);
+    for (int q = 0; q <= p; q++) begin
+      logic [31:0] size = case_meta[6 + 5 * q];
+      count = output_beats(size[12:0], size[28:16]);
+      if (q < p)
+        offset += count;
+    end
+    for (int i = offset; i < offset + count; i++)
+      if (case_out.exists(i))
+        beats.push_back(case_out[i]);
+  endfunction
+
+  // Picture p is then scored against another case's picture of the same size.
+  function automatic void expect_from_case(int p, string name, int source);
+    logic [187:0] beats[$];
+    case_beats(name, source, beats);
+    if (beats.size() != pictures[p].out_count) begin
+      error($sformatf("case %s picture %0d: %0d beats, picture %0d has %0d", name, source, beats.size(), p,
+                      pictures[p].out_count));
+      return;
+    end
+    foreach (beats[i]) begin
+      if (beats[i][187:160] !== out_stream[pictures[p].out_first + i][187:160])
+        error($sformatf("case %s picture %0d: beat %0d has tag %h, picture %0d %h", name, source, i,
+                        beats[i][187:160], p, out_stream[pictures[p].out_first + i][187:160]));
+      out_stream[pictures[p].out_first + i] = beats[i];
+    end
+    $display("picture %0d scored against case %s picture %0d", p, name, source);
+  endfunction
+
+  function automatic bit same_expected(int p, int q);
+    if (pictures[p].out_count != pictures[q].out_count)
+      return 1'b0;
+    for (int i = 0; i < pictures[p].out_count; i++)
+      if (out_stream[pictures[p].out_first + i] !== out_stream[pictures[q].out_first + i])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // Clears bits [11:4] of every record of picture p and its DEBLOCK_OFF bit.
+  function automatic void clear_boundary_flags(int p);
+    for (int i = pictures[p].side_first; i < pictures[p].side_end; i++)
+      if (side_stream[i][95:94] == 2'b00)
+        side_stream[i][11:4] = '0;
+    pictures[p].cfg[DEBLOCK_OFF] = 1'b0;
+  endfunction
+
+  function automatic string picture_name(int p);
+    return $sformatf("picture %0d (%0dx%0d, DEBLOCK_OFF %0d)", p, pictures[p].width, pictures[p].height,
+                     pictures[p].cfg[DEBLOCK_OFF]);
+  endfunction
+
+  function automatic void check_cfg_bits(string bits);
+    if (bits.len() != pictures.size())
+      error($sformatf("%0d pictures loaded, the run needs %0d", pictures.size(), bits.len()));
+    foreach (pictures[p])
+      if (p >= bits.len() || pictures[p].cfg[DEBLOCK_OFF] !== (bits[p] == "1"))
+        error($sformatf("%s: the run needs DEBLOCK_OFF %s over its pictures", picture_name(p), bits));
+  endfunction
+
+  // Releases the first-CTU header of picture p so that a PIC_CFG write is acknowledged `lead` cycles
+  // after the header is taken. The write is acknowledged 4 cycles after the falling edge that starts
+  // it, and a header released at a falling edge is taken in the next cycle while side_ready is 1.
+  task automatic write_at_header(int p, logic [31:0] value, int lead);
+    longint distance;
+    while (!(side_taken == pictures[p].side_first && rec_taken >= pictures[p].rec_first && !side_valid))
+      @(negedge clk);
+    fork
+      reg_write(ADDR_PIC_CFG, value);
+      begin
+        wait_cycles(3 - lead);
+        header_release = p + 1;
+      end
+    join
+    distance = last_ack_cycle - header_cycle[p];
+    $display("PIC_CFG %h acknowledged %0d cycles after the header of %s", value, distance, picture_name(p));
+    if (distance != lead)
+      error($sformatf("PIC_CFG write acknowledged %0d cycles after the header of picture %0d, %0d planned",
+                      distance, p, lead));
+    reg_check(ADDR_PIC_CFG, value, '1, $sformatf("PIC_CFG after the header of picture %0d", p));
+  endtask
+
+  task automatic report_overlap(int p);
+    $display({"%s: header in cycle %0d, last sample beat of picture %0d in cycle %0d, %0d of its %0d beats ",
+              "outstanding, its last beat in cycle %0d; earlier pictures in flight: %0d"},
+             picture_name(p), header_cycle[p], p - 1, last_sample_cycle[p - 1], beats_behind[p],
+             pictures[p - 1].out_count, complete_cycle[p - 1], pictures_behind[p]);
+  endtask
+
+  // A, B and C at 16x8, then at 32x24, back to back. At 32x24 B's header is taken in the cycle after
+  // A's last sample beat, while A's last three units and its flush steps wait to be filtered.
+  task automatic test_deblock_off();
+    void'(load_case("deblock_off"));
+    void'(load_case("deblock_overlap"));
+    check_cfg_bits("010010");
+    ready_percent = 100;
+    run_stream();
+
+    for (int p = 1; p < pictures.size(); p++)
+      report_overlap(p);
+    if (pictures_behind[2] < 2)
+      error($sformatf("%s: header taken with %0d pictures in flight, 2 expected", picture_name(2),
+                      pictures_behind[2]));
+    for (int p = 4; p < 6; p++)
+      if (header_cycle[p] - last_sample_cycle[p - 1] > 2 || beats_behind[p] < 18)
+        error($sformatf("%s: header taken %0d cycles after the last sample beat of picture %0d, %0d beats outstanding",
+                        picture_name(p), header_cycle[p] - last_sample_cycle[p - 1], p - 1, beats_behind[p]));
+  endtask
+
+  // Each B three times, one picture at a time: with DEBLOCK_OFF against its case with the boundary
+  // flags cleared, with the flags cleared here against its own case, and filtered. All three take
+  // the same number of cycles.
+  task automatic test_deblock_cleared();
+    string trios[2] = '{"deblock_off", "deblock_overlap"};
+    longint cycles[3];
+
+    foreach (trios[t]) begin
+      void'(load_case(trios[t], 1));
+      expect_from_case(3 * t, "deblock_cleared", 2 * t);
+      void'(load_case(trios[t], 1));
+      clear_boundary_flags(3 * t + 1);
+      void'(load_case("deblock_cleared", 2 * t + 1));
+      if (same_expected(3 * t, 3 * t + 2))
+        error($sformatf("case deblock_cleared: B of %s gives the same beats filtered and unfiltered",
+                        trios[t]));
+    end
+    check_cfg_bits("100100");
+    ready_percent = 100;
+
+    for (int p = 0; p < pictures.size(); p++) begin
+      pictures_released = p + 1;
+      wait_picture_complete(p);
+      wait_inputs_taken(p);
+      wait_cycles(50);
+      cycles[p % 3] = complete_cycle[p] - header_cycle[p];
+      $display("%s: %0d cycles from the header to the last beat", picture_name(p), cycles[p % 3]);
+      if (p % 3 == 2 && (cycles[0] != cycles[2] || cycles[1] != cycles[2]))
+        error($sformatf("B at %0dx%0d: %0d, %0d and %0d cycles", pictures[p].width, pictures[p].height,
+                        cycles[0], cycles[1], cycles[2]));
+    end
+    run_stream();
+  endtask
+
+  // The test writes the registers itself. A write in mid-picture and one acknowledged two cycles
+  // after the next header both wait for the header after them, and one acknowledged in the cycle
+  // after a header applies to that header's picture.
+  task automatic test_deblock_write();
+    void'(load_case("deblock_overlap"));
+    void'(load_case("deblock_cleared", 3));
+    check_cfg_bits("0100");
+    foreach (pictures[p])
+      if (pictures[p].size !== pictures[0].size || pictures[p].chroma !== pictures[0].chroma ||
+          (pictures[p].cfg & ~(32'h1 << DEBLOCK_OFF)) !== (pictures[0].cfg & ~(32'h1 << DEBLOCK_OFF)))
+        error($sformatf("%s: settings other than DEBLOCK_OFF differ from picture 0's", picture_name(p)));
+    ready_percent = 100;
+    header_release = 1;
+    reg_write(ADDR_PIC_SIZE, pictures[0].size);
+    reg_write(ADDR_PIC_CHROMA, pictures[0].chroma);
+    reg_write(ADDR_PIC_CFG, pictures[0].cfg);
+    pictures_configured = pictures.size();
+
+    // picture 1's setting, written in picture 0
+    wait_picture_started(0);
+    while (rec_taken < (pictures[0].rec_first + pictures[0].rec_end) / 2)
+      @(negedge clk);
+    reg_write(ADDR_PIC_CFG, pictures[1].cfg);
+    reg_check(ADDR_PIC_CFG, pictures[1].cfg, '1, "PIC_CFG written in picture 0");
+
+    // picture 2's setting, two cycles after picture 1's header
+    write_at_header(1, pictures[2].cfg, 2);
+    header_release = 3;
+
+    // picture 3's setting, in mid-picture 2 and again in the cycle after picture 3's header
+    while (rec_taken < (pictures[2].rec_first + pictures[2].rec_end) / 2)
+      @(negedge clk);
+    reg_write(ADDR_PIC_CFG, pictures[3].cfg | 32'h1 << DEBLOCK_OFF);
+    write_at_header(3, pictures[3].cfg, 1);
+
+    header_release = 1 << 30;
+    while (!stream_done())
+      @(negedge clk);
+  endtask
+
+  // A reset in mid-picture with DEBLOCK_OFF set. The next picture is sent with PIC_CFG at its reset
+  // value and must come out filtered, and the picture after it sets the bit again.
+  task automatic test_deblock_reset();
+    void'(load_case("deblock_off", 1));
+    void'(load_case("deblock_off", 0));
+    void'(load_case("deblock_off", 1));
+    check_cfg_bits("101");
+    if (pictures[1].cfg !== '0)
+      error($sformatf("%s: PIC_CFG %h, the reset value 0 expected", picture_name(1), pictures[1].cfg));
+    ready_percent = 100;
+
+    rec_limit = pictures[0].rec_first + 6;
+    pictures_released = 1;
+    wait_picture_started(0);
+    reg_check(ADDR_PIC_CFG, pictures[0].cfg, '1, "PIC_CFG in picture 0");
+    apply_reset(RESET_CYCLES);
+    rec_limit = 1 << 30;
+    reg_check(ADDR_PIC_CFG, '0, '1, "PIC_CFG after the reset");
+    reg_check(ADDR_ID, ID_VALUE, '1, "ID after the reset");
+    wait_inputs_taken(0);
+    wait_cycles(100);
+
+    write_pic_cfg = 1'b0;
+    pictures_released = 2;
+    wait_picture_complete(1);
+    wait_inputs_taken(1);
+    write_pic_cfg = 1'b1;
+    pictures_released = 3;
+    run_stream();
+    if (pictures_lost != 1)
+      error($sformatf("%0d pictures lost to reset, 1 expected", pictures_lost));
+  endtask
+
+  // BIST with DEBLOCK_OFF at 0 and then at 1, then B and A of deblock_off. The polls of STATUS see the
+  // end of a test only to 5 cycles, so the length is also taken from the start's acknowledge to the
+  // first cycle with input ready again.
+  task automatic test_deblock_bist();
+    int cycles[2];
+    longint ready_after[2];
+    logic [31:0] result;
+
+    foreach (cycles[i]) begin
+      reg_write(ADDR_PIC_CFG, i << DEBLOCK_OFF);
+      reg_check(ADDR_PIC_CFG, i << DEBLOCK_OFF, '1, "PIC_CFG before BIST");
+      run_bist(cycles[i], result);
+      ready_after[i] = bist_ready_seen - bist_start_ack;
+      reg_check(ADDR_PIC_CFG, i << DEBLOCK_OFF, '1, "PIC_CFG after BIST");
+      reg_check(ADDR_STATUS, 32'h1 << BIST_DONE, 32'h0000_0317, "STATUS after BIST");
+      $display("BIST cycles %0d with DEBLOCK_OFF %0d, input ready %0d cycles after the start",
+               cycles[i], i, ready_after[i]);
+      if (bist_ready_seen < 0)
+        error("input not ready after BIST");
+    end
+    if (cycles[1] != cycles[0] || ready_after[1] != ready_after[0])
+      error($sformatf("BIST took %0d cycles (input ready after %0d) with DEBLOCK_OFF set, %0d (%0d) without",
+                      cycles[1], ready_after[1], cycles[0], ready_after[0]));
+
+    void'(load_case("deblock_off", 1));
+    void'(load_case("deblock_off", 0));
+    check_cfg_bits("10");
+    ready_percent = 80;
+    run_stream();
+  endtask
+
+  task automatic test_deblock_regs();
+    logic [31:0] values[5] = '{32'h0000_0002, 32'h001F_1F03, 32'h001F_1F01, 32'h0008_0002, 32'h0000_0000};
+
+    reg_check(ADDR_ID, ID_VALUE, '1, "ID");
+    reg_check(ADDR_PIC_CFG, '0, '1, "PIC_CFG reset");
+    foreach (values[i]) begin
+      reg_write(ADDR_PIC_CFG, values[i]);
+      reg_check(ADDR_PIC_CFG, values[i], '1, $sformatf("PIC_CFG written %h", values[i]));
+    end
+    reg_write(ADDR_PIC_CFG, '1);
+    reg_check(ADDR_PIC_CFG, 32'h001F_1F03, '1, "PIC_CFG all ones");
+    reg_write(ADDR_ID, 32'h4246_4931);
+    reg_check(ADDR_ID, ID_VALUE, '1, "ID after a write");
+    reg_check(ADDR_PIC_CFG, 32'h001F_1F03, '1, "PIC_CFG after a write of ID");
+  endtask
+
   // MAIN
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
@@ -1356,6 +1658,12 @@
       "stress": test_stress();
       "stray": test_stray();
       "wide": test_wide();
+      "deblock_off": test_deblock_off();
+      "deblock_cleared": test_deblock_cleared();
+      "deblock_write": test_deblock_write();
+      "deblock_reset": test_deblock_reset();
+      "deblock_bist": test_deblock_bist();
+      "deblock_regs": test_deblock_regs();
       "grading", "sao_rows", "ctu_edges", "small", "sizes", "two_pict", "corners": test_case(test_name);
       default: error($sformatf("unknown test %s", test_name));
     endcase
--- a/tools/run_bench.sh
+++ b/tools/run_bench.sh
@@ -1,6 +1,6 @@
 #!/bin/bash
 # Runs every testbench run and prints PASS or FAIL for each.
-# Usage: tools/run_bench.sh [--poppy] [--runs main|bist] [-f FILELIST] [+extra plusargs]
+# Usage: tools/run_bench.sh [--poppy] [--runs main|bist|eco] [-f FILELIST] [+extra plusargs]
 set -u
 cd "$(dirname "$0")/.."
 
@@ -37,9 +37,20 @@
   "+test=corners +seed=9"
 )
 
+# DEBLOCK_OFF of release 1.3
+eco_runs=(
+  "+test=deblock_off"
+  "+test=deblock_cleared"
+  "+test=deblock_write"
+  "+test=deblock_reset"
+  "+test=deblock_bist"
+  "+test=deblock_regs"
+)
+
 case "$run_set" in
   main) runs=("${main_runs[@]}") ;;
   bist) runs=("+test=bist") ;;
+  eco) runs=("${eco_runs[@]}") ;;
   *) echo "unknown run set $run_set"; exit 2 ;;
 esac
 
