Bigfork-ILF plan
================

Bigfork-ILF is the in-loop filter of the 8K decoder: it deblocks and offsets the
reconstructed 10-bit (or 8-bit) 4:2:0 pictures with the AVS3 video standard's filters,
for pictures up to 7680 by 4320, and writes them to the frame store. It is one flat ASAP7
block, ``bigfork_ilf``, on one clock at 1.0 GHz, with 21 SRAM macros. The ports,
formats and registers are in the interface document (Bigfork-ILF interface). This
document is the specification of everything inside.

Function
--------

The output picture is defined on whole pictures, in three passes, as the AVS3 video
standard (T/AI 109.2) states in its deblocking filter and sample adaptive offset
clauses:

1. every vertical edge of the 8x8 grid is filtered, on reconstructed samples;
2. every horizontal edge is filtered, on the result of the first pass;
3. SAO offsets every sample, reading deblocked neighbours.

The reference model (``model/ilf_model.py``) computes exactly these passes on whole
pictures, with no knowledge of the block's order of work. The testbench compares the
block's output beats with the model's.

Edge decision
~~~~~~~~~~~~~

Each 8-sample edge segment on the 8x8 luma grid is graded in two 4-sample halves. P is
the block left of or above the edge and Q the block that owns it. A half is flagged
when Q's record marks it as a coding-unit or a transform boundary. It is active when P
or Q is intra, or when their motion differs. The reference pairs are compared first
straight (list 0 with list 0, list 1 with list 1). If they match, the motion differs when
a motion vector of a list that P uses is 4 quarter samples or more from Q's vector of
the same list in either component. Otherwise, if they match crossed (list 0 with list
1), the same test is made on the crossed vectors. Otherwise the motion differs.
Coded-block flags do not grade.

- Luma is filtered on a flagged, active half.
- Chroma is filtered on an active half of a coding-unit boundary that lies on the
  16x16 luma grid, which is the 8x8 grid of chroma.
- No edge is filtered on the picture's left column or top row.

On the top edge of a CTU's first unit row the block above belongs to the previous CTU
row. Its QP and intra flag come from the edge-parameter memory, and the record's
``TOP_MOTION`` flag stands for the motion comparison, so the block keeps no motion
vectors of the row above.

Thresholds
~~~~~~~~~~

With ``bd`` the bit depth, ``o = 8 (bd - 8)`` and ``s = bd - 8``:

- luma: ``qp = (qpP + qpQ + 1 - 2o) >> 1``,
  ``alpha = ALPHA[clip(0, 63, qp + alpha_offset)] << s``,
  ``beta = BETA[clip(0, 63, qp + beta_offset)] << s``;
- chroma: for each side ``c = qp + delta - o``, mapped through ``CHROMA_QP[min(63, c)]``
  when ``c >= 0``, then ``max(0, c + o)``; ``qp = ((cP + cQ + 1) >> 1) - o``, and alpha
  and beta as for luma.

The tables are those of the standard's deblocking clause:

========== =============================================================================
Table      Values for index 0 to 63
========== =============================================================================
ALPHA      0 x8, 1 x13, 2 x6, 3 x4, 4 x3, 5 5 6 6 7 7 8 9 10 10 11 12 13 15 16 17 19 21
           23 25 27 29 32 35 38 41 45 49 54 59
BETA       0 x9, 1 x13, 2 x6, 3 x4, 4 4 5 5 5 6 6 7 8 8 9 10 11 12 13 14 15 16 17 18 19
           20 21 22 23 23 24 24 25 25 26 27
CHROMA_QP  the index up to 42, then 42 43 43 44 44 45 45 46 46 47 47 48 48 48 49 49 49
           50 50 50 51 for 43 to 63
========== =============================================================================

Filters
~~~~~~~

A luma line reads four samples on each side (L3 to R3) and changes at most three. It
chooses a strength from 0 to 4 from the flatness on each side, measured against beta,
and from the step across the edge, measured against alpha. A chroma line reads three
samples on each side and changes at most two. The equations are the standard's and
are typed into the model and the lanes (``rtl/ilf_edge_luma_lane.sv``,
``rtl/ilf_edge_chroma_lane.sv``). Each line decides on its own samples only.

SAO
~~~

Each sample takes the SAO parameters of the CTU that contains the sample 4 below and 4
to the right of it, in samples of its own component. This is the shift of SAO regions
that AVS3 applies. Where that point lies outside the picture, the last CTU column or
row is taken.

- Band offset: the band is ``p >> (bd - 5)``, and the four bands from the signalled
  first band, modulo 32, get the four offsets.
- Edge offset: the category is ``sign(p - a) + sign(p - b)`` for the two neighbours in
  the CTU's direction. Categories -2, -1, +1 and +2 get offsets 0 to 3. A sample with a
  neighbour outside the picture is left unchanged.
- Results are clipped to ``[0, 2^bd - 1]``.

Processing order
----------------

Units arrive in raster order inside each CTU and CTUs in raster order. The block works
in steps, one for each unit, in arrival order. A step filters one region of each pass,
and the regions are placed so that everything a region needs is already final.

A luma line changes at most three samples on each side of an edge and reads four, and
edges are 8 apart. So a region 8 wide centred on an edge can be filtered from its own
samples alone. Chroma edges are 8 chroma samples apart and a chroma line reads three,
so 4-wide chroma regions centred on units' edges work the same way, reading one more
column or row that no pass has changed.

Regions of step (ux, uy), for the unit with luma origin (8ux, 8uy) and chroma origin
(4ux, 4uy):

======== ============================== ================================== ===========================
Pass     Luma columns x rows            Chroma columns x rows              Edge filtered
======== ============================== ================================== ===========================
Vertical [8ux-4, 8ux+4) x [8uy, 8uy+8)  [4ux-2, 4ux+2) x [4uy, 4uy+4)      x = 8ux; chroma when ux even
Horiz.   [8ux-4, 8ux+4) x [8uy-4,8uy+4) [4ux-2, 4ux+2) x [4uy-2, 4uy+2)    y = 8uy; chroma when uy even
SAO      [8ux-5, 8ux+3) x [8uy-4,8uy+4) [4ux-4, 4ux) x [4uy-3, 4uy+1)      none
======== ============================== ================================== ===========================

Regions are cut by the picture. No edge is filtered at x = 0 or y = 0.

- After the vertical pass, luma row 8uy+4 is final: the horizontal edges change rows
  up to 3 away and this row is 4 from both. So the luma SAO region can reach row
  8uy+3 in the step of row uy. Columns are not final until the horizontal pass of the
  next step, so the luma SAO region ends one column short of the horizontal region.
- A chroma row 2 below the unit row is changed by the next chroma edge, so the chroma
  SAO region ends one row short. Columns lag one whole step instead, which keeps the
  chroma SAO region aligned to 4.
- The SAO regions of one step give exactly six output beats: four luma cells
  (x = 8ux-5 and 8ux-1, y = 8uy-4 and 8uy) and one cell of each chroma component
  (x = 4ux-4, y = 4uy-3). These are the output grids of the interface.

Pictures. The settings copied with a picture's first-CTU header travel with the header
through the side-information buffer. The core starts the picture, and takes the copy,
only when the previous picture's last output beat has been taken, so the last steps of
one picture never see the settings of the next.

Flush steps. After the last unit of each unit row in the picture's last CTU column the
block runs a step at ux = W/8, which filters the horizontal edges of the last four
luma columns (two chroma) and offsets the last five (four chroma). After the last unit
row of the picture, each CTU of the last CTU row runs a row of steps at uy = H/8, and
the last CTU a corner step, in the same way. A flush step has no unit and no vertical
edge.

What each step keeps
~~~~~~~~~~~~~~~~~~~~

Inside a CTU the step to the left is the previous step and the step above is 16 steps
back. The window keeps these in registers:

======================= =========================================================== ===============
Store                   Contents                                                    Luma, chroma
======================= =========================================================== ===============
left samples            reconstructed columns 4 to 7 of the previous unit           4x8, 3x4 x2
                        (chroma columns 1 to 3)
left results            deblocked columns 6 and 7 of the previous horizontal        2x8, 3x4 x2
                        region, and its vertical row 4 (chroma columns 1 to 3)
left records            the 16 records of the previous CTU's last unit column        16 x 82 bits
previous grade          the top edge's right half of the previous unit              1 x 47 bits
corner values           the top-left corner of the SAO neighbourhood: values and    about 140 bits
                        signs from the slot or words that the previous step read
previous parameters     the previous CTU's own SAO parameters and the type of the   3 x 28 bits,
                        CTU below it, for column 123 of that CTU                    3 x 3 bits
======================= =========================================================== ===============

The rest lives in spare memory words. The row stores and the records of the unit row
above take one slot for each unit column in the chroma line buffer. The grades of the
previous CTU's last unit column take words 240 to 255 of the edge-parameter memory.

Row stores
~~~~~~~~~~

Each unit column of a CTU, and the right flush column, has a slot of seven words in
the chroma line buffer. Slot s is words 7s to 7s+6 of the spare area, word j in macro
j mod 8 at address 240 + j/8, so the seven words are in seven macros. The fields are
packed from bit 0 in the order in which they become final:

================ ============================================== =====
Field            Contents                                       Bits
================ ============================================== =====
vertical         rows 4 to 7 of the vertical region             320
vertical chroma  rows 1 to 3, both components                   240
deblocked        row 7 of the horizontal region                 80
deblocked chroma rows 2 and 3, both components                  160
record           QP, intra, pictures and motion of the unit     82
================ ============================================== =====

- A step reads its slot in one operation at its cycle 1 and takes it at cycle 2
  through a rotation mux.
- It writes word k at cycle 15 + k. The last word is written in the cycle that may
  start the next step, whose registers change only at the end of it.
- The first unit row of a CTU reads no slot, and the last unit row above another CTU
  row and the bottom flush row write none. So no slot is read before it is written in
  the picture, and the operations miss the line-buffer reads (cycle 3) and writes
  (cycles 21 and 22).

Across CTU boundaries
~~~~~~~~~~~~~~~~~~~~~

A CTU's regions cover luma columns [128c-4, 128c+124) and the SAO region luma columns
[128c-5, 128c+123). So the last four columns of CTU c are filtered, and its last five
offset, with CTU c+1. Chroma defers four columns. The column stores carry them across:

======================== ========================================================= ===== =====
Column store word k      Contents                                                  Bits  Word
======================== ========================================================= ===== =====
luma, k = 0 to 127       reconstructed (124..127, k), vertical result (123, k),    62    k
                         deblocked (123, k-4), sign of (123, k-4) against its
                         left neighbour in CTU c's direction
chroma, k = 0 to 63      reconstructed (61..63, k), deblocked (59..61, k-2)        60    64 x
                                                                                           component + k
======================== ========================================================= ===== =====

Rows k-4 (k-2 for chroma) below 0 are the last rows of the CTU row above. When the
picture's height is a multiple of 128, the bottom flush row needs words 128 to 131
(chroma 64 and 65), which are kept in registers instead. Column store words are
written in the steps of the CTU's last unit column and read in the first unit column
of the next CTU, unit row by unit row, so each word is read before it is written
again.

Across CTU rows the line buffers carry, for every column of the picture:

- luma: rows 124 to 127 of each CTU row, as ``p3`` (row 124, final), ``p2``,
  ``p1``, ``p0`` (rows 125 to 127, vertical results), and the sign of ``p3`` against its
  upper neighbour in the direction of the CTU below;
- chroma, per component: ``p2`` (row 61, final), ``p1``, ``p0`` (rows 62 and 63), and the
  sign of ``p2`` against its upper neighbour likewise.

Row 123 (chroma row 60) is not stored. Its only use below is as the upper neighbour
of row 124 (61), and the stored sign stands for it, since the CTU below's direction is
known from the second header beat. That beat also gives the CTU below's full
parameters for chroma row 60, which takes them and is offset in this CTU row.

A sign is computed in the SAO step that covers its sample, once every neighbour that
it compares is final. A line-buffer word is written when the signs of all its columns
are known.

A luma line-buffer word holds three columns (3 x 42 bits), so 128 columns per CTU do
not fall on word boundaries. A word is written when its last column is final. The one
or two entries of the word that is unfinished at the end of a CTU's writes are held in
a register (84 bits), and the next CTU completes and writes the word. At the picture's
right edge the picture's last column completes the word. Chroma words hold two columns of both components
(4 x 32 bits) and fall on CTU boundaries.

The column values that cross into the next CTU's line-buffer writes (luma column 123
rows 124 to 127 and its ``p3`` sign, chroma columns 60 and 61 rows 61 to 63) wait in
registers for the same reason.

Memories
--------

======================== =============== ===== ==========================================
Instance                 Macro           Count Use
======================== =============== ===== ==========================================
u_lbuf_luma_0 to 9       fakeram_256x128 10    luma line buffer: word w in macro w mod 10,
                                               address w / 10
u_lbuf_chroma_0 to 7     fakeram_256x128 8     chroma line buffer: word w in macro w mod
                                               8, address w / 8; row stores at addresses
                                               240 to 254
u_edge_params            fakeram_256x64  1     QP and intra of the last unit row, 4 units
                                               a word, words 0 to 239; left grades,
                                               words 240 to 255
u_colstore_luma          fakeram7_128x64 1     luma column store
u_colstore_chroma        fakeram7_128x64 1     chroma column store
======================== =============== ===== ==========================================

The luma line buffer holds 7680 columns in exactly 2560 words. The chroma line buffer
holds 3840 chroma columns of both components in 1920 of its 2048 words. The row stores
take 119 of the other 128, and the last nine stay unused.
Consecutive words are in different macros, so the horizontal pass reads the three or
four words of its eight columns in one cycle. The read is one cycle: from the address
register through the collar's input mux, the macro and the bank mux, to the
horizontal pass's input register.

Memory words are laid out as follows, the first field listed in the highest bits:

==================== =================================================================
Word                 Layout
==================== =================================================================
luma line buffer     three entries {sign, p3, p2, p1, p0} of 42 bits, column 3w at
                     [41:0]
chroma line buffer   four entries {sign, p2, p1, p0} of 32 bits: Cb 2w, Cb 2w+1, Cr 2w,
                     Cr 2w+1 from bit 0 up
luma column store    sign [61:60], deblocked [59:50], vertical [49:40], reconstructed
                     [39:0]
chroma column store  deblocked [59:30], reconstructed [29:0]
edge parameters      unit u of the word at [16u+7:16u] = {QP, intra}
==================== =================================================================

Every macro is wrapped with its BIST collar (``sram_256x128``, ``sram_256x64``,
``sram_128x64``). The collar's input mux is the only cell between the functional
address register and the macro. Its comparator taps ``rd_out`` beside the functional
load.

Throughput
----------

An 8K60 picture is 7680 x 4320 luma samples, 518,400 units, 60 times a second: 31.1
million units a second, or 32.2 cycles per unit at 1.0 GHz. The SAO pass offsets
``LANES`` samples a cycle, and a unit has 96 samples, so a step needs 96 / ``LANES``
cycles of SAO: 24 at four lanes. The vertical and horizontal passes need 16 lines
each (8 luma, and 8 chroma where there are chroma edges), which ``LANES`` lanes filter
in 4 cycles, and they overlap the SAO pass of the step before.

Stalls come from three causes, each counted in a register: input that is late
(``STALL_IN``), output back-pressure (``STALL_OUT``) and a pass waiting for a result of
another (``STALL_ORDER``). Flush steps add one step per unit row at the right edge and
one per unit column at the bottom edge, 0.3% of an 8K picture. The goal is 32 cycles
per unit, stalls included, on the workload run. Three lanes would need exactly 32
cycles without any stall, so ``LANES`` is 4. The core's schedule is written for four
lanes: its step takes 24 cycles and the memory operations fall in fixed cycles of it,
so other values stop elaboration with an error.

Size
----

The first estimate of the block was about 50,000 standard cells, made before the RTL.
The RTL at ``LANES`` = 4, the smallest lane count that meets 32 cycles per unit,
synthesizes to 66,014 cells, 21,598 of them flops, 143 clock gates and 21 macros. The
limit of 100,000 cells stays, and release 1.1 sets its own goal of 82,000.

We count the units with ``make unit-counts``. It repeats the synthesis with every module
kept and optimised across the module borders, which gives the flat netlist cell for cell,
grouped by module. Gated flops take their clock from a register-bank gate, and
``doc/clock_gates.rst`` lists every gate with its flops:

============================ ======== ======= ======= ====== =======
Unit                         Cells    Flops   Gated   Gates  Share
============================ ======== ======= ======= ====== =======
sample link input            2,981    2,737   2,560   16     4.5%
side-information input       1,404    1,199   1,088   16     2.1%
CTU sequencer                3,543    1,332   1,312   12     5.4%
boundary strength            1,819    239     0       0      2.8%
line-buffer ports            7,744    1,454   955     5      11.7%
edge-filter lanes (4 + 4)    11,402   1,592   0       0      17.3%
working window               17,955   7,159   6,962   68     27.2%
SAO lanes and delay line     8,998    3,694   2,838   8      13.6%
window control               901      1       0       0      1.4%
output link                  3,143    1,720   1,701   9      4.8%
register port                926      315     220     8      1.4%
BIST controller              191      46      46      1      0.3%
reset copies                 11       5       0       0      0.0%
BIST collars (21)            4,275    105     0       0      6.5%
top-level glue               721      0       0       0      1.1%
total                        66,014   21,598  17,682  143
============================ ======== ======= ======= ====== =======

The count departs from the estimate in the registers. The working window keeps the
unit under filtering, its neighbour samples and the last segment's grades and records
for the next CTU in flops (7,159), because each pass reads and writes ``LANES`` samples
a cycle on each side of an edge, which no single-port macro gives. The link buffers
hold the run-ahead that the interface allows between the two input links (2,737 and
1,199 flops), and the SAO delay line holds three rows of row segments. None of these
is optional for the function or the throughput.

Most of these flops load under an enable. ``DFFHQNx1``, the one flop with a scan twin of
its footprint, has no enable pin, so release 1.0 gave each enabled flop a hold mux
(18,980 ``AO32x1`` cells, 94,712 cells in all). Release 1.1 clocks every bank of 8 or
more through a clock gate instead (Clock gating below), which removes 28,698 cells.
The 63 flops in narrower banks and the BIST controller's 29 result and address flops,
whose enable is the hold branch of a state decode, keep their muxes.

The routed netlist adds taps, the clock tree, port, repair and hold buffers. Run 007
accounts for each class from the 1.0 database, and run 008 for 1.1.

Clocking and reset
------------------

One clock, ``clk``, with no other domain and no synchronizer. It enters at the
southwest corner. The clock tree is budgeted at 350 ps of insertion delay and 80 ps of
skew at SS over every flop and macro clock pin. Clock gates are ``ICGx1`` cells behind
the ``clock_gate`` wrapper, the one place that names the cell. The register banks'
gates (Clock gating below) have ``scan_en`` on their test pin. The BIST controller's
gate has ``test_mode`` and stops its registers while it is idle.

The tree is built in four parts:

- A spine of two SLVT ``BUFx24`` buffers runs from the clock pin east along the south
  edge and north to the middle of the band, on M6 and M7 with double spacing. It has
  no other load.
- From a root buffer in the middle, the tree builder grows levels of equal depth down to
  the taps, seven cells from the clock pin, on M6 and M7. Its sinks are the gate level
  below.
- The gate level. Each RTL clock gate is copied once for every region of a 9 by 3 grid
  (about 43 um squares) that holds its flops, and each copy stands at the centre of its
  flops in that region. A region's share of 24 clock pins or fewer joins the nearest copy
  of the same gate, and a share over 128 flops is split. Ungated flops get stand-in
  buffers by the same rule, and each macro leaf one stand-in. Every copy and stand-in is
  sized to the delay of the median gate (``ICGx2`` to ``ICGx8DC`` and ``BUFx4f`` to
  ``BUFx12f``, SLVT), so the builder sees about 450 sinks of equal delay.
- Under each copy and stand-in, one level of up to four leaf buffers (six where its
  flops spread wide) of 32 flops at most. The macro clock pins hang on leaf buffers of their own, one at the south mouth of
  each line-buffer channel and one beside each west-column macro, on double-spaced wires.

So every flop and macro pin is ten cells from the clock pin, and a gate takes the place
of one buffer level under a tap. With the gates copied as small as 48 flops, the builder
had 1,019 sinks and needed one level more, which ended 381 ps from the clock pin (run
008). The tree of release 1.3 reaches its latest pin at 334.2 ps at SS with 30.7 ps of
skew (sign-off run 012).

ASAP7's rules allow no double-width wires on M2 to M7, so the clock rule doubles the
spacing only. The project's clock check reads the routed layout and fails ``make
signoff`` when one figure is over its limit: the latest arrival at any flop or macro
clock pin (350 ps), the spread of those arrivals (80 ps), the spread of arrivals at the
taps (15 ps), and the slew at any pin of the tree, gate outputs included (60 ps), at SS,
TT and FF. Insertion and skew are judged at SS, and the report gives them at TT and FF
too. No SDC limits the slew on clock paths, so the 60 ps is the plan's own limit.

``rst_n`` is registered once at the south edge and fanned out through registered
copies (``ilf_reset``). Control registers take the synchronous reset and data
registers have none. The reset must last 16 cycles: enough for the two register stages
and for the pipelines, whose valid flags are cleared in the first cycle of the
internal reset. The port outputs stay quiet for 4 cycles after the reset ends, while
the copies settle.

Clock gating
------------

A register bank is a group of flops in one module that load under one condition. Each
bank of at least 8 flops takes its clock from its own ``clock_gate`` instance, whose
enable is that load condition, and its flops have no hold mux. A narrower bank keeps
its mux, because a gate with its leaf buffer costs more area than 8 ``AO32x1`` cells.
The RTL has 142 bank gates over 17,636 flops (``doc/clock_gates.rst``). The enables are
the load conditions of release 1.0 without change, so every register loads the same
value in the same cycle and the model, the testbench and the cycle counts stand.

- **Reset.** A synchronous reset needs a clock edge, which a closed gate withholds. A
  bank with a reset therefore has the reset in its gate's enable (``load | rst``); the
  register port's settings and counters are the banks concerned. No enable is computed
  a cycle early, so none has to be forced open during reset.
- **Enable timing.** The gate's clock leads its flops by the leaf level below it, and
  the gate needs its enable set up before that clock. An enable therefore has about
  80 ps less than the select input of a hold mux had. We read every enable's slack on
  the 1.0 layout with ``make enable-slack`` (func and bist at SS, run 008): no bank of 8
  or more flops was below 80 ps. The two tightest are the output registers, whose
  enable comes from ``fsw_ready`` (91.7 ps), and the above-row registers of the
  deblocking core (114.1 ps). Both are gated, and their clock-gating setup is timed.
- **Test.** In shift ``scan_en`` opens every bank gate, so all flops shift. In capture
  ``scan_en`` is 0 and the functional enables act, so a bank whose enable is 0 holds
  its value, as its hold mux did in 1.0. The BIST controller's gate stays on
  ``test_mode``.
- **Timing checks.** The cells' own setup and hold checks at each gate's enable pin
  are timed in ``func`` and ``bist`` at SS and FF by the flow and by sign-off, and those
  at its test pin in ``shift``.

Floorplan
---------

The RTL was frozen at commit e7de5c5, and the outline was computed from its
synthesized netlist and is fixed since. The netlist has 15,353 um2 of cells, every
flop counted at the size of the ``SDFHx1`` that replaces it after the floorplan, which
is the scan netlist's cell area. The macros take 26,705 um2. At 52% utilization in a
2:1 rectangle, rounded down to whole sites and rows, this gives:

============= ================= ===========
Outline       Width x height    Area
============= ================= ===========
core          402.192 x 200.880 80,792 um2
die           406.512 x 205.200 83,416 um2
============= ================= ===========

The core stands 2.16 um inside the die on every side, and the start utilization is
52.06%, which the floorplan check accepts within half a point. Later RTL changes need
a reason from a report, a review or a failing test, and are placed in the same outline.
A change asked for as an ECO leaves the frozen RTL and scripts as they are.

- The eighteen line-buffer macros form one row along the north edge, 84 um tall, in
  face-to-face pairs (S on the left, FS on the right) around 4 um channels. Pairs meet
  back to back, luma takes the five middle pairs and chroma two pairs at each end.
- The logic band below the row is about 115 um tall. The edge-parameter macro and the
  two column stores stand in a column 25 um inside its west edge, pins facing east, two
  halos (4 um) apart. Abutting, they left two M4 spacing violations at the joins.
- Every macro has a 2 um halo, which no row enters.
- The sample and side-information pins are on the west edge of the band, the output
  pins on its east edge, and the register, reset and test pins on the south edge, with
  ``clk`` westmost. Signal pins are on M4 and M5.
- The grid has rails on M1 and M2, straps on M5 (every 2.7 um), M6 and M7, and a mesh
  on M8 and M9 that carries the supply pins. M5 straps over the macros reach their M4
  supply bars.

Test
----

- Full scan, twelve chains within 5% of each other. Flops are mapped to ``DFFHQNx1``,
  swapped to ``SDFHx1`` after the floorplan, stitched by location after global
  placement and stitched again by clock leaf in the tree stage (Scan chains below).
  ``SDFHx1`` has only ``QN``, so chains invert. No register has an asynchronous reset.
- ``scan_en`` selects shift, opens every register-bank gate and also blocks every SRAM
  write, so that capture cycles can write and read the macros through the bank muxes.
  In capture the bank gates follow their enables. ``test_mode`` is 1 through scan test
  and opens the BIST controller's gate. Both are 0 in ``func`` and ``bist``. In
  ``shift`` only ``test_mode`` is held, and ``scan_en`` is timed as an input, so that
  its own paths and capture at 100 MHz are signed off (Timing budgets).
- ``ilf_bist`` runs March C- on all 21 macros in parallel, with solid and checkerboard
  backgrounds. The collars make the write data and the expected data from the
  background, the polarity and the address, so only 14 control wires run to the
  collars. The first March write comes 4 cycles after the collar select rises.
- In ``func`` the collar select is held functional by case analysis on the select
  register. ``bist`` and the flow's constraints leave it free, so the select, both
  collar inputs and the 50 ps macro input hold are timed and repaired at speed.

Scan chains
~~~~~~~~~~~

The first stitch orders each chain by position in a vertical strip of the block, before the
flops have clock leaves. In release 1.1 most chain neighbours therefore hung on different
leaves, and wherever the capturing leaf was the later one the shift path needed a hold
buffer. Run 008 found 7,291 of the 12,563 hold buffers on scan-in pins.

The tree stage stitches the chains again once the tree is built, before repair
(``flow/scan_restitch.tcl``):

- Each leaf goes whole to one chain. The ``scan_in`` pins sit together in the southwest
  corner and the ``scan_out`` pins near the middle of the south edge, so we cut the leaves
  into twelve wedges of equal flop count around the point between the two groups, and each
  chain runs out along its wedge and back. Only the leaf where two wedges meet is divided.
- The leaves of a chain follow a short path between its two pins. In that search a step
  into a leaf that the clock reaches later costs 5 um of wire for each ps of skew, since
  only that direction can need a hold buffer. It leaves 51 of the 1,120 crossings going
  into a leaf more than 5 ps later (135 without the price), for no more wire.
- Within a leaf the flops follow a short path from the previous flop toward the next leaf.
- The old links go, with the buffers and inverters that repair had put on them. ``SI`` takes
  the previous flop's ``QN`` as before, and ``scan_en`` keeps its connections.
- The chain file is written again, so the scan shift, the bank-mux patterns and the
  hand-off follow the new order.

``make check-layout`` holds the order on the final layout. Repair behind the tree may hand a
flop to a sibling leaf (another leaf of the same gate copy or stand-in, at equal arrival),
which the leaf rule accepts for a few flops:

=============== ===================================================== ====================
Rule            Limit                                                 Release 1.2
=============== ===================================================== ====================
chain lengths   within 5%                                             1,799 to 1,800
leaf entries    every chain enters each leaf once, with at most 24    997 crossings, no
                flops handed to a sibling leaf                        flop handed over
chain ends      first and last flop within 400 um of their pins       160 um
hops            none over 150 um between neighbours                   91.5 um
=============== ===================================================== ====================

The placed layout has no tree and its chains are stitched again later, so the check skips the
leaf and hop rules there. The limit on ends is wide enough for the stitch by location as well,
whose chains start up to 376 um from their pins (270 um in release 1.2).

The chains come out 49% longer in release 1.2, because the flops of a leaf lie among those
of other leaves. Against release 1.1 (``make chain-report``, ``make cell-count``), first on
the 1.1 placement with 1.1's hold settings (run 010), then in release 1.2 with its own hold
repair (run 011):

===================================== ============= =========== ==================
Figure                                1.1           run 010     release 1.2
===================================== ============= =========== ==================
leaf crossings                        17,499        1,129       997
chain wire                            50,970 um     70,113 um   76,049 um
hold violations at the tree stage     7,720         774         698 (13 ps margin)
hold buffers: tree, global route, ECO 8,498, 1,435, 1,619, 400, 956, 122,
                                      2,625         519         26
hold buffers in all                   12,563        2,543       1,104
routed cells                          93,344        81,947      79,492
===================================== ============= =========== ==================

Scan-enable tree
~~~~~~~~~~~~~~~~

``scan_en`` changes on a falling edge of the 100 MHz shift clock and settles within the
tester's 4.0 ns, so it has about 1 ns to reach every load before the next rising edge.
At SS the ``SDFHx1`` SE setup is about 110 ps, which with the 30 ps of uncertainty
leaves about 860 ps for the wire from the pin on the south edge. The slew at every SE
pin must stay under 100 ps at SS (the Liberty limit is 320 ps).

We build the whole tree in the stitch stage (``flow/scan_enable_tree.tcl``), on the
flops as the incremental global placement leaves them. Leaves grouped ahead of that
placement came back with their flops up to 210 um apart, because one enable pin pulls a
flop less than its data nets do. The buffers that the placer had put on the port net
are removed, and the tree is built bottom up: each level cuts its loads into groups by
count and half perimeter and puts one cell at the centre of each group, clear of the
macro halos. The detailed placement of the next stage legalizes it.

============ ========== ================================== ======= ===================
Level        Cell       Group                              Cells   Slew at loads, SS
============ ========== ================================== ======= ===================
leaf         BUFx16f    up to 40 flop SE pins, 30 um       566     80 ps
inverter     INVx4      bank-mux inputs, 30 um             17      33 ps
branch       BUFx12f    up to 12 leaves, 60 um             60      85 ps
trunk        BUFx12f    up to 6 nodes, 150 um              17      99 ps
port buffer  BUFx12f    at the pin, drives the root        1       25 ps
============ ========== ================================== ======= ===================

Counts are those of the layout of run 011. Slews are from a routed, extracted layout of
the same tree built while it was developed. The sizes come from placement estimates at SS:

- A leaf of 40 flops carries about 41 fF of SE pins and 10 to 15 fF of wire. BUFx16f
  gave 69 ps at the pins, BUFx12f 82 ps and BUFx8 113 ps. We keep BUFx16f for the
  margin that routing and the gate copies take (80 ps routed).
- A BUFx12f branch gave 77 ps at its leaves, BUFx8 101 ps.
- The trunk is limited by its wires. Six loads over 200 um gave 150 to 167 ps with
  every buffer from BUFx8 to BUFx24. Trunk groups therefore span at most 150 um, and a
  level whose nodes lie further apart is halved, so the top nets have two loads about
  100 um from their driver.

The bank muxes take the inverse of ``scan_en``, as synthesis left them, and get
inverter leaves of their own. The bank gates' test pins are left out of the groups and
join the nearest leaf, because the tree stage places the gates again and copies them by
region. There every gate and copy moves its test pin to the leaf nearest its new place.

Every cell and net of the tree, and the port net, is set dont_touch, so repair in the
later stages neither resizes nor rebuffers it. In ``make cell-count`` every tree cell
must come from the stitch stage and reach the final database, and the scan-enable trunk
must be 0. From the port to the latest SE pin the tree takes up to seven cells and about
410 ps at SS, which leaves about 380 ps of setup slack at the SE pins.

Spare cells
-----------

Release 1.3 is a base layout for metal-only fixes. It has release 1.2's RTL, constraints and
flow, and one more stage (``flow/spares.tcl``) between the stitch and detailed placement
places clusters of spare cells over the placed logic. A later fix can then be made by
changing wires alone.

Cluster
~~~~~~~

The mix follows the histogram of release 1.2's synthesized netlist (66,011 cells). Every
spare is RVT, the netlist's dominant Vt (68,325 RVT, 4,870 LVT and 6,304 SLVT cells in the
final netlist of 1.2).

============ ===== ======== ========================================================================
Cell         Count Width    Reason
============ ===== ======== ========================================================================
``INVx1``    2     0.162 um the most used logic cell (9,808)
``NAND2x1``  2     0.324 um universal gate (511)
``NOR2x1``   2     0.324 um universal gate (329); a NOR2 of two ``QN`` outputs is the AND of the
                            true values, which the QN-only scan flops need
``AO21x1``   1     0.324 um and-or (1,339); with B left on the tie it serves as an AND2
``AO32x1``   1     0.432 um the most used and-or (6,392)
``OA21x2``   1     0.378 um the general two-level or-and, for the OA332 (2,184) and OA222 (1,964)
                            kinds; with one input on the tie-high cell it serves as an OR2
``XOR2x2``   1     0.594 um parity and compare (2,420)
``BUFx4``    1     0.378 um a drive fix
``SDFHx1``   1     1.350 um the design's scan flop (21,598 ``DFFHQNx1`` swapped to it)
``TIELOx1``  1     0.162 um drives every spare input of the cluster
``TIEHIx1``  1     0.162 um a logic 1 for a fix, its output left open
============ ===== ======== ========================================================================

A cluster has 14 cells, 5.400 um wide in one row, and takes 1.458 um2. Its cells abut in the
order of the table, starting with the tie-low cell, and are fixed.

Every spare cell is named ``spare_<cluster>_<type>_<n>`` (for example ``spare_017_nor2_1``),
and the tie-low output drives the net ``spare_<cluster>_tie0``. Every spare input is on its own
cluster's tie-low net, never on a rail, so that a fix can take one input off the tie by a wire
change. Spare outputs and the tie-high output are open. The combinational spares, the ties and
the tie nets are set dont_touch in the spare stage. The spare flops are set dont_touch in the tree
stage once the tree is built, because the tree builder stops at a dont_touch flop.

The spare flop has ``CLK``, ``D``, ``SI`` and ``SE`` on the tie-low net. It is never clocked and
never toggles, and it is on no chain, so an unused spare adds no clock load, no power and no
scan cell. A fix that uses it moves ``CLK`` to a clock leaf and ``SI`` and ``SE`` onto a chain.

Grid and pitch
~~~~~~~~~~~~~~

The layout must meet two rules:

- **Distance**: every functional cell lies within 30 um of a cell of a complete cluster,
  measured centre to centre in Manhattan distance. Taps, fill and decap are not functional.
- **Area**: the spare cells take 1% to 2% of the base's cell area (taps, fill and decap not
  counted), and the base stays under the 14,800 um2 limit with them.

The base's logic is that of 1.2, 14,446.5 um2 once routed. With N clusters of a = 1.458 um2, a
share f of the base needs N = f / (1 - f) x 14,446.5 / a, which is 100 clusters at 1%, 202 at 2%,
and 130.5 at 1.3%, the middle of the band that we aim for. The placed logic fills rows of
49,390 um2, so N clusters on a square grid over them have a pitch of sqrt(49,390 / N): 22.2 um at
1%, 15.6 um at 2%, and 19.45 um at 1.3%. The grid over the core takes 21 columns and 10 rows of
19.15 x 20.09 um.

The distance rule bounds the pitch from above only. A cell at the corner of a square lies half a
pitch in x and in y from the middle of the square's rows, about 19.6 um, less the 2.7 um of half a
cluster when it lies level with the cluster. A pitch of about 28 um would meet 30 um with the
clusters placed on their targets, which gives 63 clusters and 0.6%, so the area rule sets the
pitch.

A square gets a cluster when it holds logic and rows. The cluster goes to the middle of the
square's rows, at the nearest free place in a row that leaves the taps, blockages and other
clusters clear (rows already stop at the macro halos). The stage found 118 such squares. Repair,
the tree and hold repair later add cells where global placement had none, and in the first build
a repair buffer in the northeast corner landed 106 um from every cluster. A square with rows and
no logic therefore also gets a cluster when a corner of its rows lies farther than 30 um from every
cluster, which adds 16. The stage writes every spare it placed to ``build/flow/spares.txt``.

Checks
~~~~~~

An unused spare flop is one whose ``CLK``, ``D``, ``SI`` and ``SE`` are all on its cluster's tie
net. A spare flop with any of them elsewhere is in use and counts as an ordinary flop.

================== ===================================================== ======================================
Check              Unused spare                                          Spare in use
================== ===================================================== ======================================
clock check        not a sink, listed as held (``CLK`` on the tie)       a sink of the tree like any flop
layout check, scan not a scan cell: off the coverage, leaf and enable    a scan flop, which must be on a chain
                   rules, and must be on no chain                        and obey the leaf rule
layout, spares     complete clusters, 30 um distance, 1% to 2% of area   the same rules
cell accounting    class ``spare cells``; every listed spare must reach  class ``spares in use``, counted in the
                   the final database, and no spare input may float      routed cells
strict report      its clock pin may be listed unclocked                 any warning fails as before
reset run          not in the synthesized netlist that it simulates      not in it either
equivalence        no output, so nothing to compare                      compared as logic
test pin list      named as a spare, not shifted                         in the chain file
hand-off check     not a scan flop, must be named as a spare             must be on a chain
bank-mux patterns  not a chain flop                                      a chain flop
================== ===================================================== ======================================

The refusals:

- ``make check-spares-refuses``: a copy of the layout without the cluster nearest to the cell
  farthest from every cluster fails ``spares/distance``, and a copy whose spare flop has lost its
  ``CLK`` fails ``scan/coverage``.
- ``make clock-check-refuses``: ``CLOCK_UNTIE_SPARE`` takes a spare flop's ``CLK`` off its tie in
  the session, and the check fails on coverage.
- ``make cell-count-refuses``: a spare gone from a copy of the final list and netlist, and a
  spare input taken off its tie in another copy, each fail.
- ``make test-pins-refuses``: a netlist without spare flops fails.

Release 1.3 base
~~~~~~~~~~~~~~~~

From ``make route`` and the project's checks in a build seeded with 1.2's stages up to the
stitch (run 013). The sign-off figures come from ``signoff run signoff/bigfork_ilf.toml --only
slack,electrical -j 4 --out build/signoff/quick`` on that layout, not from a whole sign-off run.

========================== ================= =================
Figure                     1.2               1.3 base
========================== ================= =================
clusters, spare cells      none              134, 1,876
spare area                 none              195.4 um2, 1.34%
worst distance to a spare  none              27.1 um
routed cells               79,499            81,078
cell area                  14,446.5 um2      14,615.6 um2
worst setup, flow          +85.7 ps          +50.2 ps
worst hold, flow           +9.6 ps           +8.3 ps
setup, hold at sign-off    +89.2, +7.6 ps    +54.8, +7.4 ps
router violations          0                 0
========================== ================= =================

ECO 1: DEBLOCK_OFF
------------------

Release 1.3 adds ``PIC_CFG[1]`` ``DEBLOCK_OFF`` (see the interface document, section
Registers) to the base as a metal-only ECO. The base's RTL, constraints and scripts stay as
they are. The RTL, model, bench and case changes are patches in ``eco/``, which make applies
to a copy in ``build/eco1/src``, and the patched RTL is synthesized there with the base's
script.

Where the change goes in
~~~~~~~~~~~~~~~~~~~~~~~~

The bit is applied to the records as they are taken on the side link: the boundary flags
([11:4]) of a record are cleared on their way into the side buffer while the active copy of
the bit is set. The active copy loads with the rest of ``PIC_CFG`` when a first-CTU header is
taken, and every record of a picture follows its own header on the link, so each record meets
the copy of its own picture, whatever is still in the pipeline (W1). Grading the edges with the
bit instead would need it carried through the settings stages with the picture, about eleven
flops and a select.

Counted from the synthesized netlist of the patched RTL before the ECO was scripted:

- two flops, ``u_regs.deblock_off_staged`` in the bank that a ``PIC_CFG`` write loads and
  ``u_regs.deblock_off`` in the bank that a first-CTU header loads, each with a NOR2 of its
  input and the reset, as their neighbours ``bit8_staged`` and ``bit8`` have;
- an inverter and an AND3 for "record taken while the copy is set", and a NOR2 for each of the
  eight flags, which feed the eight buffer entries of their bit;
- in the read mux, ``hit[0]`` leaves the term of read bit 0 (ID 0x4246_4931 becomes
  0x4246_4932) and joins read bit 1 together with ``hit[2]`` and the staged bit.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco1_edit.tcl`` maps these cones onto the base's spares, picking for each gate the
nearest unused spare of its type to the cells it joins. The flags leave the port register at
x = 12 to 43 um and reach their entries at x = 82 to 107 um through an inverter, whose output is
the only true copy near the entries. A first mapping with NOR2 gates on the flops' ``QN`` put
the eight gates far from their entries and drove 47 fF from one AND-OR, which missed setup by
156.7 ps with a 759 ps slew. Each flag is therefore an AND of its true copy with ``keep`` next to
its eight entries, and ``keep`` is made near the kind bits and the register port and crosses
the block once, buffered at both ends.

=========================== ================ ==============================================
Function                    Spare            Cells
=========================== ================ ==============================================
staged bit, active copy     ``SDFHx1``       2, on the leaves of ``bit8_staged`` and ``bit8``
their inputs with reset     ``NOR2x1``       2
active copy, true value     ``INVx1``        1
record kind 0               ``NOR2x1``       1 (of the true copies of bits 95 and 94)
``keep``                    ``NAND2x1``      1
``keep`` buffers            ``BUFx4``        2
flag ANDs                   ``AO21x1``,      8 (3, 3 and 2), B or A2 left on the tie
                            ``AO32x1``,
                            ``OA21x2``
read bit 1                  ``OA21x2``,      3
                            ``NOR2x1``,
                            ``AO21x1``
constant 1                  ``INVx1``        1, its input on the tie
=========================== ================ ==============================================

That is 21 spares in 8 clusters. Read bit 0 takes no spare: the AND input that carried
``hit[0]`` moves to the constant. The constant comes from a spare inverter on its tie, not from
the tie-high cell, because sign-off's frozen check reads a cell with no connection as absent
and would count the tie-high cell as added once it drives a net.

New flops and chains
~~~~~~~~~~~~~~~~~~~~

Each new flop loads with one existing bank, so it takes that bank's gated leaf and needs no
hold mux. It joins the chain that already carries its leaf, right after the last flop of that
leaf's run, so both of its shift links stay inside the leaf and no leaf is entered twice (W2).
Its ``SE`` goes to the nearest scan-enable leaf with room for one more pin.

============================= ======================== ===== ================================================
Flop                          Leaf                     Chain Position
============================= ======================== ===== ================================================
``spare_087_sdfh_1`` (staged) ``clock_leaf_194_45006`` 9     1,308 of 1,801, after ``u_regs.alpha_staged[4]``
``spare_088_sdfh_1`` (active) ``clock_leaf_197_45009`` 8     1,402 of 1,801, after ``u_regs.cr_delta[0]``
============================= ======================== ===== ================================================

The twelve chains then hold 1,799 to 1,801 flops. The scan shift and the bank-mux patterns are
redone on the ECO's netlist. The patterns are a case patch, ``eco/scan_bankmux.patch``, which
``make eco-patterns-patch`` writes from the ECO's final netlist and chain file.

Nets and layers
~~~~~~~~~~~~~~~

The ECO connects 51 nets: 21 new ones, and 30 of the base. Of those 30, nine are flop outputs
and read terms that gain a load, two clock leaves and two scan-enable leaves gain a flop, two
reset nets gain a NOR2, eight true copies of the flags hand their eight entries to the new AND,
and seven tie nets lose the inputs that the change takes. Only these nets are routed again. The
route holds every other net's wires as fixed metal: the edited layout is written as DEF with
every other net turned special, the router routes the 51 nets alone on M2 to M5 (clock stubs on
M4 and M5), and their wiring is spliced into the edited database, so every other net, cell, fill
cell and the grid stay as in the base. ``make eco-check`` compares the final DEF with the base's
and fails on any other change.

Sign-off's ``[frozen]`` table starts at the base's final DEF and keeps ports, placement, base
layers, pins, pin order and outline. Its ``layers`` key holds the layers that must stay
unchanged: M7 to M9 and V6 to V8. M1 to M5 and V1 to V4 take the new wiring, and M6 and V5 lose
the old wires of touched nets that had them. The netlist, the logic and the clock tree are not
kept, because the change connects spares and its two flops are new sinks of two leaves.


Timing budgets
--------------

Every figure is at SS, 0.63 V, 100 C, with 30 ps of setup uncertainty, 5% derate on
cells and nets and 10% on the macros, whose Liberty is typical only. Figures that rest
on the macro Liberty are estimates.

- Luma line-buffer read: the macro's clock-to-output is 218 ps, 240 ps derated. With
  30 ps of uncertainty and up to 60 ps of scan-flop setup, about 670 ps remain for the
  ``rd_out`` wire (up to 85 um), the bank mux and the skew between the macro and the
  capture register.
- Ports: every input is registered at the boundary and every output leaves from a
  register, so each budget covers one flop and a wire. The budgets count from the mean
  clock arrival at the block's registers, so the tree's insertion does not enter them. ``fsw_ready`` alone feeds logic:
  after the 550 ps budget and the uncertainty, 420 ps remain for the load enables of
  the 188 output registers.
- Hold: 8 ps of uncertainty, at FF and at SS. Repair adds delay only at ends under its
  margin, and only with the RVT delay cells ``HB1xp67`` to ``HB4xp67``, which give 1.4
  to 2 times the early delay per area of ``BUFx2``. The ECO keeps 10 ps in hand, because
  flat timing at the SoC reads hold inside a block up to 6 ps worse, the ECO's own
  estimate moved by up to 2.5 ps once routed, and sign-off read 0.6 ps less than the
  flow. The tree and global-route stages repair to 13 ps, that margin and the drift from
  their estimates to the routed hold at one end in a hundred (3.5 ps on the layout of
  release 1.1, run 009).
- Scan enable: the tester changes ``scan_en`` on a falling edge of the 10 ns shift clock
  and reaches the port within 4.0 ns, so it arrives 5.0 to 9.0 ns after a rising edge
  and is captured by the next one, 10 ns after it. The bank gates bind, because their
  clock leads the reference register's by about 110 ps. With 30 ps of uncertainty and
  about 70 ps of setup, about 800 ps remain for the tree from the port to the 21,598
  flop and 394 gate test pins of the layout. The flow's constraint at 1 ns gives
  ``scan_en`` the same window as a multicycle path of ten cycles, held against the edge
  of launch. It counts from the 1 ns clock's own falling edge, so that the reference
  register's latency is the one that the shift mode uses.
