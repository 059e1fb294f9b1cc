Bigfork-ILF interface
=====================

Bigfork-ILF takes reconstructed 4:2:0 samples and their side information from the
reconstruction engine, deblocks and offsets them with the AVS3 filters, and hands the
finished samples to the frame-store writer. Everything here is seen at the ports of
``bigfork_ilf``. The block has one clock, ``clk``, and one reset, ``rst_n``.

Ports
-----

Every input except ``fsw_ready`` is registered at the boundary, and every output comes
straight from a register.

=============== ===== ====== ========================================================
Port            Dir   Width  Use
=============== ===== ====== ========================================================
clk             in    1      core clock, 1.0 GHz (10 ns in scan shift)
rst_n           in    1      reset, active low, synchronous to ``clk``
rec_valid       in    1      sample link, beat offered
rec_ready       out   1      sample link, beat can be taken
rec_data        in    160    sample link, sixteen 10-bit samples
side_valid      in    1      side-information link, beat offered
side_ready      out   1      side-information link, beat can be taken
side_data       in    96     side-information link, header or record
fsw_valid       out   1      output link, beat offered
fsw_ready       in    1      output link, beat can be taken (not registered)
fsw_data        out   160    output link, sixteen 10-bit samples
fsw_tag         out   28     output link, component and position of the beat
reg_req         in    1      register port, request held until acknowledged
reg_wr          in    1      register port, 1 for a write
reg_addr        in    10     register port, word address
reg_wdata       in    32     register port, write data
reg_ack         out   1      register port, one-cycle acknowledge
reg_rdata       out   32     register port, read data, valid with ``reg_ack``
scan_en         in    1      scan shift enable, 0 in functional and BIST use
test_mode       in    1      1 through scan test, 0 in functional and BIST use
scan_in         in    12     scan chain inputs
scan_out        out   12     scan chain outputs; no meaning in functional use
=============== ===== ====== ========================================================

``fsw_ready`` drives the load enables of the output registers directly. A registered
copy cannot tell the block in time whether the beat on the link was taken, so the
output would either repeat or drop a beat. The path from ``fsw_ready`` is timed inside
the 550 ps budget of the output link like every other port path.

The links
---------

All three links transfer a beat in each cycle in which valid and ready are both 1.
Valid, once raised, stays raised with stable data until the beat is taken, except
that a reset of the block withdraws ``fsw_valid`` and the beat it offered. Ready may
rise and fall at any time and never depends on valid in the same cycle.

A picture is a raster of 128x128 CTUs. Width and height are set by the ``PIC_SIZE``
register and are multiples of 8. The CTUs of the right column and the bottom row can
be partial, and only units inside the picture are sent.

An 8x8 unit is one 8x8 luma block with its 4x4 Cb and 4x4 Cr blocks. Units are sent
in raster order inside each CTU, and CTUs in raster order inside the picture.

Sample link
~~~~~~~~~~~

A unit is six beats, in this order: the luma 4x4 blocks at offsets (0,0), (4,0),
(0,4) and (4,4) of the unit, then Cb, then Cr. Sample ``i`` of a beat is
``rec_data[10*i+9:10*i]``, and ``i = 4*row + column`` inside the 4x4 block. In 8-bit
pictures the two upper bits of each sample are 0.

Side-information link
~~~~~~~~~~~~~~~~~~~~~

Each CTU starts with two header beats, the CTU's own SAO parameters and then the SAO
parameters of the CTU below it. One record beat follows for each unit of the CTU, in
the units' order. ``side_data[95:94]`` gives the kind of beat.

========= ===============================================================
[95:94]   Kind
========= ===============================================================
2'b11     header, own SAO parameters
2'b10     header, SAO parameters of the CTU below
2'b00     unit record
2'b01     not used; such a beat is taken and dropped, and ``STATUS.SIDE_ERR`` is set
========= ===============================================================

The engine keeps this order. A beat of a used kind out of its place (a record where a
header is due, a first-CTU header inside a picture) is outside the link rules, and
the block's output is then undefined until the next reset is followed by a first-CTU
header.

Header, own parameters:

========= ============================================================
Bits      Field
========= ============================================================
[93]      ``FIRST``: first CTU of a picture
[92:9]    SAO parameters of Y [92:65], Cb [64:37], Cr [36:9]
[8:0]     0
========= ============================================================

Header, parameters of the CTU below. The CTU below is the one in the same column and
the next CTU row. On the last CTU row of a picture the beat is sent and ignored.

========= ============================================================
Bits      Field
========= ============================================================
[93]      0
[92:9]    SAO parameters of Y [92:65], Cb [64:37], Cr [36:9]
[8:0]     0
========= ============================================================

The reconstruction engine parses the SAO parameters one CTU row ahead to give the
second header beat. The block needs them because SAO regions are shifted as AVS3
defines (Bigfork-ILF plan, SAO), so a few rows of each CTU are offset with the
parameters of the CTU below, before that CTU arrives.

SAO parameters of one component, 28 bits:

========= ============================================================
Bits      Field
========= ============================================================
[27:25]   type: 0 off, 1 band offset, 2 EO 0 degrees (horizontal),
          3 EO 90 degrees (vertical), 4 EO 135 degrees, 5 EO 45 degrees;
          6 and 7 are taken as off
[24:20]   first band of the band offset, 0 to 31; the offsets go to
          this band and the next three, modulo 32, so a CTU whose
          second band pair does not follow the first (an AVS3 band
          distance above 0) is not offset as AVS3 defines
[19:0]    four offsets, two's complement, 5 bits each: offset ``k`` at
          [5k+4:5k], added to the sample as they are, at either bit depth
========= ============================================================

Unit record:

========= ============================================================
Bits      Field
========= ============================================================
[93]      ``INTRA``: the unit is intra predicted
[92]      list 0 used
[91:88]   list 0 picture identity
[87]      list 1 used
[86:83]   list 1 picture identity
[82:67]   list 0 motion vector x, quarter samples, two's complement
[66:51]   list 0 motion vector y
[50:35]   list 1 motion vector x
[34:19]   list 1 motion vector y
[18:12]   QP, 0 to 63 in 8-bit pictures and 0 to 79 in 10-bit pictures
[11:10]   left edge is a coding-unit boundary: [11] upper half, [10] lower half
[9:8]     left edge is a transform boundary: [9] upper half, [8] lower half
[7:6]     top edge is a coding-unit boundary: [7] left half, [6] right half
[5:4]     top edge is a transform boundary: [5] left half, [4] right half
[3]       ``TOP_MOTION``: motion differs from the unit above (other pictures,
          or a motion-vector component 4 quarter samples or more apart);
          read only on the top unit row of a CTU that is not on the
          picture's first CTU row
[2:0]     coded-block flags of Y, Cb, Cr; carried, not used
========= ============================================================

Picture identities name pictures, not list indices, so two lists that name one
picture compare equal. The motion fields of an intra unit, and those of a list that
a unit does not use, are ignored.

Output link
~~~~~~~~~~~

A beat carries up to sixteen samples of one component from one cell of that
component's output grid. Luma cells are 4x4 blocks with their top-left sample at
(3 + 4i, 4j). Chroma cells are 4x4 blocks with their top-left sample at (4i, 1 + 4j),
in chroma samples. Cells are cut by the picture's edges, so the luma cells of the left
column are 3 samples wide and those of the right column 1 sample wide, and the chroma
cells of the top row are 1 sample tall and those of the bottom row 3 samples tall.

``fsw_tag`` gives the component in [27:26] (0 Y, 1 Cb, 2 Cr), the x of the beat's
first sample in [25:13] and its y in [12:0], in samples of that component. The first
sample is the cell's top-left sample inside the picture. Sample ``i`` of the beat is
``fsw_data[10*i+9:10*i]``, with ``i = 4*r + c`` for the sample at (x + c, y + r).
Lanes outside the part of the cell that lies inside the picture are 0.

Every sample of the picture leaves in exactly one beat. Beats are in no fixed order,
and the writer uses the tag. Rows and columns at CTU boundaries leave later than the
rest: the last four luma rows of a CTU row leave with the next CTU row, and the last
five luma columns of a CTU with the next CTU. Chroma behaves alike, with three rows
and four columns.

Link rules
~~~~~~~~~~

- A link may run ahead of the other by at most two units: the engine offers a beat of
  unit ``n`` on one link only when the other link has taken every beat up to unit
  ``n - 2``. The header beats count with the CTU's first unit. The block buffers
  enough on each link that a lead within these rules never stops the other link.
- A first-CTU header is offered only after every sample of earlier pictures has been
  taken, and the samples of a picture only after its first-CTU header has been taken.
- A picture's first-CTU header, once taken, waits in the input buffer until the last
  output beat of the previous picture has been taken. The beats behind it wait too.
- The output link may stall for any time. The block then stops taking input once its
  buffers are full, and loses nothing.

Registers
---------

The register port is a request-acknowledge port on ``clk``. The requester raises
``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata`` and holds them until
``reg_ack`` is 1. ``reg_ack`` is 1 for one cycle, with ``reg_rdata`` for a read, and
``reg_req`` must be 0 in the cycle after it. An acknowledge comes 3 cycles after the
request is first seen, so a new request can follow every 5 cycles. A read returns the
register as it stands 2 cycles after the request is first seen. ``reg_rdata`` is 0
after a write. A read of an unused address returns 0, and a write to one is
acknowledged and ignored.

======= =========== ====== ===================================================== =======
Address Name        Access Fields                                                Reset
======= =========== ====== ===================================================== =======
0x000   ID          RO     [31:0] 0x4246_4932 (0x4246_4931 before release 1.3)   -
0x001   PIC_SIZE    RW     [12:0] width, [28:16] height                          see text
0x002   PIC_CFG     RW     [0] 8-bit samples; [1] ``DEBLOCK_OFF``; [12:8] alpha  0
                           offset, [20:16] beta offset, both two's complement,
                           -8 to 8
0x003   PIC_CHROMA  RW     [5:0] Cb QP delta, [13:8] Cr QP delta, two's          0
                           complement, -16 to 16
0x004   STATUS      RO/W1C [0] SIZE_ERR, [1] BIST_REFUSED, [2] SIDE_ERR          0
                           (write 1 to clear); [4] PICTURE (a picture is in
                           flight); [8] BIST_BUSY; [9] BIST_DONE
0x005   BIST_CTRL   WO     [0] START; a read returns 0                           -
0x006   BIST_FAIL   RO     [20:0] one bit per macro, 1 for a failure             0
0x010   UNITS       RO     [31:0] units the core has started since reset (beats  0
                           dropped after a reset do not count)
0x011   STALL_IN    RO     [31:0] cycles the sequencer waited for input          0
0x012   STALL_OUT   RO     [31:0] cycles with ``fsw_valid`` 1, ``fsw_ready`` 0   0
0x013   STALL_ORDER RO     [31:0] cycles a unit waited for a neighbor's result   0
======= =========== ====== ===================================================== =======

``PIC_SIZE`` resets to 7680 by 4320. A write whose width or height is not a multiple
of 8, is 0, or exceeds 7680 or 4320 is refused: the register keeps its value and
``SIZE_ERR`` is set. ``PIC_SIZE``, ``PIC_CFG`` and ``PIC_CHROMA`` are copied when a
first-CTU header is taken on the side-information link, and that copy applies to the
whole picture. A write therefore changes nothing in pictures whose header was taken
before it, and a read returns the register, not the copy. Bits outside the fields are
ignored: they are not stored, read as 0 and never refuse a write.

Alpha and beta offsets outside -8 to 8 and QP deltas outside -16 to 16 are stored as
written and take effect as written.

``DEBLOCK_OFF`` turns the deblocking filter off for a picture, as the loop-filter
disable flag of an AVS3 picture header asks. It resets to 0, reads back as written and
is copied with the rest of ``PIC_CFG`` when a first-CTU header is taken. When the copy
is 1, no edge of that picture is filtered, luma or chroma, vertical or horizontal, and
SAO applies as usual to the unfiltered samples. The block clears the boundary flags
([11:4]) of every unit record of the picture as the record is taken on the
side-information link, so the output equals that of the same picture sent with every
record's boundary flags cleared. Every pass still runs, and no cycle count changes.
Pictures before and after keep their own setting, however they overlap in the
pipeline.

Software tells a block with ``DEBLOCK_OFF`` from one without it by ``ID``:
0x4246_4932 has the control, and 0x4246_4931 (releases 1.0 to 1.2 and the base layout
of release 1.3) does not. On the older blocks bit 1 of ``PIC_CFG`` is not stored and
reads 0.

The four counters count from reset and wrap. ``STALL_IN`` counts cycles in which the
sequencer had room for a unit and lacked its samples or record, and ``STALL_ORDER``
cycles in which a pass waited for a result of another unit.

``STATUS.PICTURE`` is 1 from the second cycle after a first-CTU header is taken
through the cycle in which that picture's last output beat is taken.

Memory BIST
~~~~~~~~~~~

A write of 1 to ``BIST_CTRL.START`` starts the memory test when no picture is in
flight and no test is running. A picture is in flight from the taking of its first-CTU
header until its last output beat is taken. Otherwise the start is refused,
``BIST_REFUSED`` is set and nothing else changes.

From 2 cycles after a write to ``BIST_CTRL`` is first seen through the cycle after
``reg_req`` returns to 0, and while the test runs, ``rec_ready`` and ``side_ready``
are 0. A first-CTU header taken before then puts its picture in flight, so it always
refuses the start. An accepted start clears ``BIST_FAIL`` and ``BIST_DONE`` and sets
``BIST_BUSY``. The test runs March C- on all 21 macros at once, with a solid and then
a checkerboard background, and takes 5,138 cycles from the acknowledge of the start.
It then clears ``BIST_BUSY`` and sets ``BIST_DONE``. ``BIST_FAIL`` is a result only
while ``BIST_DONE`` is 1; read during the test, it shows the failures found so far. A
later start while ``BIST_BUSY`` is 1 is refused.

Each bit of ``BIST_FAIL`` belongs to one macro:

=========== ====================== ================= ===============================
Bits        Instances              Macro             Memory
=========== ====================== ================= ===============================
0 to 9      ``u_lbuf_luma_0`` to   fakeram_256x128   luma line buffer, bit n for
            ``u_lbuf_luma_9``                        ``u_lbuf_luma_n``
10 to 17    ``u_lbuf_chroma_0``    fakeram_256x128   chroma line buffer, bit 10 + n
            to ``u_lbuf_chroma_7``                   for ``u_lbuf_chroma_n``
18          ``u_edge_params``      fakeram_256x64    above-row edge parameters
19          ``u_colstore_luma``    fakeram7_128x64   luma column store
20          ``u_colstore_chroma``  fakeram7_128x64   chroma column store
=========== ====================== ================= ===============================

The test leaves the line buffers and the column stores with test patterns. A picture
needs none of their earlier contents, so the next picture is filtered correctly.

======== ======================= ==========================================
Bit      Macro                   Contents
======== ======================= ==========================================
0 to 9   luma line buffer 0 to 9 fakeram_256x128
10 to 17 chroma line buffer 0-7  fakeram_256x128
18       edge parameters         fakeram_256x64
19       luma column store       fakeram7_128x64
20       chroma column store     fakeram7_128x64
======== ======================= ==========================================

Reset
-----

``rst_n`` is sampled on ``clk``. It must stay 0 for at least 16 cycles. The reset ends
at the first rising edge of ``clk`` at which ``rst_n`` is sampled 1.

``rst_n`` passes one boundary register, so the reset acts from its third cycle. From
that cycle until 4 cycles after the reset ends, ``rec_ready``, ``side_ready``,
``fsw_valid`` and ``reg_ack`` are 0, and over the same cycles the logic behind every
port is in reset, so no port takes a transfer while that logic is in reset. A beat
taken in the first two cycles of the reset is lost with the rest of the picture. A
register request raised during the reset, including one in the first cycle after it
ends, is held by the requester and acknowledged in the seventh cycle after the reset
ends. A first-CTU header offered across the reset is taken in the sixth cycle after it
ends, and its picture has the reset values, changed only by a write held through the
reset. The reset returns every register to its reset value, empties every buffer and
pipeline, and leaves the memories as they were.

After a reset the block takes and drops every beat on both input links until it takes
a first-CTU header. Sample beats taken before that header are dropped, and samples
after it belong to the new picture. Under the link rules the engine sends the header
only after all earlier samples were taken, so the links line up again on the next
picture. Output of the picture that was in flight is lost.

Where requests meet
-------------------

- A register write during a picture applies from the next first-CTU header taken, as
  above. A write acknowledged up to the cycle after the taking of a first-CTU header
  applies to that header's picture, and one acknowledged later from the next header.
  No port tells software which header that is, so the engine offers a first-CTU header
  only after its picture's settings are written (Bigfork-ILF integration notes, What
  the reconstruction engine must do).
- A BIST start during a picture is refused. The input links stop before the start is
  decided, so a header taken up to then refuses it and no header slips in after it.
- A read of ``STATUS`` or ``BIST_FAIL`` during BIST returns the current bits, and
  ``BIST_BUSY`` is 1 in every such read.
- A write of 1 to a ``STATUS`` bit in the same cycle as an event that sets it leaves
  the bit set.
- The two input links are independent within the link rules. The order in which the
  block takes beats of one link against the other is free.
