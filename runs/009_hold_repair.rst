Run 009: hold cell and hold margins
===================================

Release 1.1 spent 12,563 hold buffers (981 um2, 6.3% of the cell area): 8,498 at the tree
stage, 1,435 at global route and 2,625 in the ECO, all ``BUFx2`` or ``BUFx4``, with margins of
15, 10 and 10 ps over the 8 ps uncertainty, and sign-off's worst hold came out at +15.1 ps.
Run 009 took the release 1.1 placement (``6_detail_place.odb`` of run 005) through the tree
stage and on to GDS at 4 threads with its stage scripts changed one thing at a time, and with
each stage writing every end's hold slack before and after its repair (``flow/hold.tcl``,
``make hold-drift``). The chains were still those of 1.1; run 010 restitches them.

Padding, not misses
-------------------

The logs of the 1.1 build show that most hold buffers outside the tree stage went to ends
that already met their margin. The ECO found no end under 10 ps and still added 2,625:

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 3403 endpoints meet hold too narrowly for coupling and variation. They are padded ...
    [INFO RSZ-0032] Inserted 2625 hold buffers.

At global route 99 ends missed and 1,340 buffers went in. The repair pads such ends by default
(``tools/README.rst``), and the hook in ``tools/`` now keeps it to the ends under the margin.
On the global routes of the 1.1 tree, 19 ends under 10 ps took 19 cells that way and 1,107 with
the padding.

Hold cell
---------

``scripts/hold_cells.py`` reads the early delay at 10 ps of input slew and 1 fF of load
from the FF Liberty (about one ``SI`` pin and its wire)::

    cell                      area um2  delay ps   ps/um2   leakage  (leakage in 1pW)
    HB4xp67_ASAP7_75t_R        0.10206     39.51    387.1      28.3
    HB3xp67_ASAP7_75t_R        0.08748     30.91    353.3      28.2
    HB2xp67_ASAP7_75t_R        0.07290     23.10    316.9      28.5
    HB1xp67_ASAP7_75t_R        0.05832     16.01    274.6      32.6
    BUFx2_ASAP7_75t_R          0.07290     14.38    197.2      87.0
    BUFx4_ASAP7_75t_R          0.10206     19.49    191.0     152.2

The delay cells give 1.4 to 2 times the delay per area of ``BUFx2``, at a third of its
leakage. LVT and SLVT copies give less delay for more leakage (``HB4xp67`` L 32.9 ps, SL
29.3 ps), so they are kept out. The platform bars every ``xp`` cell to ease congestion; the
delay cells have one input and one output, and the layouts below routed with no violation.
On the 1.1 tree with its hold buffers taken out, repaired to 12 ps at the placement estimate:

================================== ======= ======== =========================
Hold repair                        Cells   um2      Cells used
================================== ======= ======== =========================
BUFx2, BUFx4, padded, 15 ps (1.1)  8,616   652.9    BUFx2 7,766, BUFx4 850
BUFx2, BUFx4, misses only          5,770   438.4    BUFx2 5,160, BUFx4 610
HB1 to HB4, misses only            5,210   318.7    HB1 4,588, HB2 274, HB3 298, HB4 50
HB3 and HB4 only, misses only      5,160   452.2    HB3 5,102, HB4 58
================================== ======= ======== =========================

All four end at +12.0 ps with the same setup. The flow takes all four RVT delay cells and no
buffer for hold.

Margins
-------

The drift of each end's hold from one stage's estimate after its repair to the next estimate,
and to the routed, extracted hold after the ECO, over the ends under 40 ps (``make
hold-drift`` on the build with 1.1's settings; later less earlier, ps):

================= ============ ====== ======= ======= ======= =======
From              To           Ends   Median  1%      0.1%    Worst
================= ============ ====== ======= ======= ======= =======
tree              global route 26,024 +0.16   -5.82   -11.69  -18.69
global route      routed       25,604 +0.27   -3.97   -7.07   -15.64
ECO               routed again 25,518 0.00    -0.43   -1.07   -2.49
tree              routed       26,024 +1.13   -3.50   -8.80   -17.37
global route      routed       25,604 +0.57   -3.53   -5.89   -9.33
================= ============ ====== ======= ======= ======= =======

The final margin stays 10 ps, now argued from figures: flat timing at the SoC read hold
inside a block up to 6 ps worse (sign-off command's notes), the ECO's estimate moved by up to
2.5 ps once routed, and sign-off read 0.6 ps less than the flow's own final report in release
1.1 (+15.1 against +15.7 ps). The tree and global-route stages aim at that margin plus the 1%
tail of their drift to the routed hold, 3.5 ps, so 13 ps. An end that drifts further is
caught by the next stage, and the ECO is the last.

Result
------

From the tree on, on the 1.1 placement and chains:

======================== ============= =================
Figure                   1.1 (run 005) 1.2 hold settings
======================== ============= =================
hold cells, tree         8,498         5,917
hold cells, global route 1,435         858
hold cells, ECO          2,625         20
hold cells in all        12,563        6,800
cell area                15,473.7 um2  14,808.1 um2
routed cells             93,344        86,370
worst setup, flow        +32.0 ps      +23.0 ps
worst hold, flow (FF)    +15.7 ps      +10.2 ps
router violations        0             0
======================== ============= =================

Setup came out 9 ps lower. We did not trace that change; it stays positive in every mode and
corner. The hold-drift lists are written in every run, so
``make hold-drift`` shows whether the margins still hold on a new layout.
