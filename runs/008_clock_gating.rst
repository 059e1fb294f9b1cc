Run 008: register banks behind clock gates
==========================================

Release 1.1 replaces the hold muxes of the register banks with clock gates. Run 008 is the
first layout of the gated RTL (commit 2592570, flow at ad96ea2), built to GDS with
``make route THREADS=8``, and read with the layout reports of run 007.

Enable budget on the 1.0 layout
-------------------------------

A gate needs its enable before its own clock, which leads the flops by the leaf level, so an
enable loses about 80 ps against the select input of a hold mux. ``make enable-slack`` reads
every hold mux of the 1.0 release layout, groups the muxes by the cell that drives their
enable, and times the worst path through the enable in ``func`` and ``bist`` at SS::

    flops     21598 scan flops, 17779 behind a hold mux, 287 enable groups
    remap60745/Y      92 flops  OR2x6_SL   91.7 ps   u_output.fsw_data u_output.fsw_last u_output.fsw_tag
    remap57564/Y     285 flops  NOR2x2_R  114.1 ps   u_window.u_deblock.above_rows above_rows_chroma top_row (+1)
    remap55363/Y      97 flops  OR2x2_SL  121.8 ps   u_output.fsw_data u_output.fsw_tag

No group of 8 or more flops was below 80 ps, so every bank was gated and no enable is
computed a cycle early. The tightest, the output registers behind ``fsw_ready``, closed with
the rest (below).

Synthesis
---------

143 gates (142 banks and the BIST controller's) clock 17,682 of the 21,598 flops. The cell
count fell from 94,712 to 66,014. The motion-vector compare of ``u_bs`` came out as a ripple
chain again and missed by 43.1 ps at placement; repair behind the tree closed it.

Clock tree
----------

The 1.0 branch of the BIST gate, applied to every gate, put the gated flops 89 ps behind
the ungated ones and failed setup by 49.9 ps at the tree. The tree was then rebuilt for the
gates, first on a stand-in database (the 1.0 placement with gates over its register groups):

================================= ========== ======= ======= ====== ========
Tree (placement estimate)         Sinks      Inser-  Skew    Taps   Slew
                                  of builder tion ps ps      ps     ps
================================= ========== ======= ======= ====== ========
1.0 tree, 1.0 database            433        326.4   -       -      -
one copy a 30 um square, 48 flops 1,019      381.0   29.6    15.9   57.5
one copy a 43 um square, up to    454        340.1   27.5    10.3   52.5
128 flops, several leaves, SLVT
as above, after global route      454        341.4   37.9    9.6    52.2
================================= ========== ======= ======= ====== ========

With 1,019 sinks the builder needed one level more above the gates than the plan allows.
Larger copies, which drive up to four leaves of 32 flops, halved the sinks and took that
level off. SLVT gates sized against ``ICGx5p33DC`` and an SLVT spine took the rest. On M4 and
M5 the builder's upper levels read 350.6 ps and 74.7 ps of slew at global route, so they are
routed on M6 and M7 like the spine.

The final layout, ``make clock-check``::

    stages    sinks at depth 10, 1134 leaves, 396 gates and 53 stand-ins above them, 0 cells out of place
    insertion 325.3 ps latest at u_window.u_deblock.left_store[1253]$_DFF_P_/CLK (limit 350)
    taps      10.9 ps spread over 84 taps, 7 cells deep (limit 15)
    skew      34.2 ps (limit 80)
    gates     396, load 1.1 to 25.4 fF, sizes ICGx3 74, ICGx5p33DC 140, ICGx6p67DC 25, ICGx8DC 151, ICGx4 6
              output slew 39.4 ps worst, 27.1 ps at TT (limit 60)
    slew      52.7 ps worst of 25003 clock-tree pins (limit 60)
    slew TT   44.3 ps worst (limit 60)

Timing
------

The flow's report after the ECO (``reports/11_eco/timing.txt``), extracted; ``gate`` columns
are the clock gates' own checks at their enable pins:

====== ====== ========= ======== =========== ==========
Mode   Corner Setup ps  Hold ps  Gate setup  Gate hold
====== ====== ========= ======== =========== ==========
func   SS     +32.0     +52.0    +121.1      +127.4
func   FF     +203.6    +15.7    +253.2      +67.0
bist   SS     +32.1     +52.0    +121.1      +127.5
bist   FF     +203.6    +15.7    +253.2      +67.0
shift  FF     -         +15.7    -           -
====== ====== ========= ======== =========== ==========

``scan_en`` reaches the gates' test pins a leaf level before their flops. Repair behind the
tree started at -156 ps on 1,138 of them under the flow's 1 GHz constraint and closed them;
the sign-off modes hold ``scan_en`` constant.

Cells
-----

``make cell-count`` on the final database: 66,014 synthesis cells - 1,322 gone + 28,652
added = 93,344 (1.0: 114,720). The tree adds 1,296 cells and 253 gate copies. Hold buffers
are 12,563 (1.0: 2,532); 7,291 of those placed at the tree end on scan-in pins. Chain
neighbours now often sit under different leaves, and the shift path between them at FF
needs the delay. Stitching the chains by leaf after the tree would save most of them; it is
not done.

Memory paths
------------

``make memory-paths``, extracted, SS. Every path meets timing, and no cell other than the
collar mux and buffers lies between a register and a macro pin:

============= ========= ===================== ==========
Group         func ps   Memory                1.0 ps
============= ========= ===================== ==========
luma read     168.6     ``u_lbuf_luma_0``     151.5
chroma read   149.9     ``u_lbuf_chroma_6``   128.6
row store     117.6     ``u_lbuf_chroma_6``   100.2
column store  110.4     ``u_colstore_luma``   148.9
edge params   362.8     ``u_edge_params``     488.4
address, ce   379.9     ``u_lbuf_chroma_0``   388.0
write data    256.0     ``u_lbuf_luma_9``     279.8
from BIST     129.2     ``u_lbuf_luma_9``     143.8
============= ========= ===================== ==========

The capture registers now sit behind gates, so their clock arrives about 57 ps before the
macro's (``luma_slot[147]`` at 257.8 ps, ``u_lbuf_luma_0`` at 315.3 ps), which the read
paths absorb.

Equivalence
-----------

Against the RTL, the synthesized and placed netlists are equivalent as before (24 s and
28 s). The netlist after the tree was not: with the gates copied by region, the search
found no relation between 6,081 registers and the RTL and gave no answer (exit 2, also with
``cloned_gates: allow``, with the gates read as enables, and with the reset named). The
final netlist is therefore proven in two steps: the placed netlist against the RTL, then the
final netlist against the placed one register by register, with gate copies allowed and
``scan_en`` and ``test_mode`` at 0 (3 s). With ``reg_ack``'s driver changed, the second step
names ``reg_ack`` as the point that differs but leaves the verdict open, since the gate copies
lose their partners; the refusal accepts that verdict only when it names ``reg_ack``.

Congestion
----------

``make congestion-picture`` (``doc/congestion.png``): 1,799 gcell edges over the reserve after
repair (1.0: 2,307), all with free tracks; the tightest area, under the middle of the line-buffer row
as in 1.0, asks for 110%. Detailed routing ends with no violation.
