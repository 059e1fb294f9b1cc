Run 007: memory paths, cell accounting and congestion of the final layout
==========================================================================

Run 006's layout was read again, unchanged, to time every memory path in both test
modes, to account for the cells that the flow added after synthesis, and to draw the
congestion after global routing. Nothing under ``build/flow`` was rebuilt. Each router
session ran on 4 threads:

- ``make memory-paths THREADS=4`` runs ``flow/report_memory_paths.tcl`` on
  ``final.odb`` (after the ECO), extracted, at SS, in ``func`` and ``bist``;
- ``make cell-count THREADS=4`` lists the cells of eight stage databases with
  ``flow/list_cells.tcl`` and accounts for them with ``flow/count_cells.py``;
- ``make congestion-picture THREADS=4`` reads the gcell grid of
  ``8_global_route.odb`` with ``flow/congestion_map.tcl`` and draws
  ``doc/congestion.png`` with ``flow/congestion_picture.py``.

The reports are in ``build/reports``.

Memory paths
------------

For each of the 21 macros the script reports the worst setup path of each group: the
read from the macro's clock pin to its capture registers, the address and chip-enable
registers to ``addr_in`` and ``ce_in``, the write enable to ``we_in`` and the write data
to ``wd_in``. The chroma line buffers have a second read into the row-store captures
(``above_rows``, ``top_row``, ``top_rows_chroma``, ``bs_p``). In ``bist`` the worst path from
the BIST controller into the macro pins is added. A register group that matches no cell,
a group without a path, a read that reaches a register outside the listed captures, a
cell other than the collar mux or a buffer between a register and a macro pin, and a
comparator gate on a read path each fail the run.

Every path meets timing. The worst slack of each group:

============= ========= ========= ===================
Group         func ps   bist ps   Memory
============= ========= ========= ===================
luma read     151.5     151.5     ``u_lbuf_luma_0``
chroma read   128.6     128.6     ``u_lbuf_chroma_3``
row store     100.2     100.2     ``u_lbuf_chroma_0``
edge params   488.4     488.4     ``u_edge_params``
column store  148.9     148.9     ``u_colstore_luma``
address, ce   388.0     388.0     ``u_edge_params``
write enable  562.2     561.7     ``u_edge_params``
write data    279.8     279.8     ``u_lbuf_chroma_1``
from BIST     -         143.8     ``u_colstore_chroma``
============= ========= ========= ===================

The least slack of any memory path is the row-store read of ``u_lbuf_chroma_0`` into
``bs_p[83]``. The macro's clock arrives at 302.8 ps and the capture flop's at 250.8 ps,
and after the 239.8 ps of the macro the path crosses four buffers and five gates of the
record mux::

    func u_lbuf_chroma_0 row_store  slack 100.2 ps
      from u_lbuf_chroma_0.u_macro, clock at 302.8 ps
      to   u_window.u_deblock.bs_p[83]$_DFFE_PP_, clock at 250.8 ps (pessimism 17.2 ps, setup 37.0 ps)

The collar mux takes 37.1 to 102.7 ps on the 126 register-to-macro paths. The slowest
is the ``AO21x1`` that drives ``ce_in`` of ``u_lbuf_luma_4`` from ``lbl_ce[4]``. Between the
functional registers and the macro pins there is nothing but the collar's mux cell (an
``AO21`` or ``AO32``), the inverter that turns a scan flop's ``QN`` round, and repair or
hold buffers. A typical address path::

    u_window.u_deblock.u_linebuf.lbl_ce[0]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R         107.3  launch
    _110089_                                         INVx1_ASAP7_75t_R      0.6   53.4  buffer
    _125475_                                         AO21x1_ASAP7_75t_R     2.2   39.2  mux
    rebuffer15107                                    BUFx3_ASAP7_75t_R      0.0   71.9  buffer
    u_lbuf_luma_0.u_macro/ce_in                      fakeram_256x128       23.0         capture

No comparator gate lies in series on any read path. On 50 of the 58 read paths, though,
the ``rd_out`` bit first passes a buffer or an inverter that also drives the collar's
comparator, so the comparator loads the read path through that shared cell. The plan
has the comparator tap ``rd_out`` beside the functional load, which holds only in this
sense.

Per macro, ``func``, slack in ps. "clock" is the arrival at the macro's clock pin and
"mux" the range of the collar mux delay on its address, enable and data paths:

================== ======= ======= ======= ======= ======= ======= ============
Memory             read    store   address enable  data    clock   mux ps
================== ======= ======= ======= ======= ======= ======= ============
u_lbuf_luma_0      151.5   -       600.0   698.8   321.3   302.7   39.2-73.2
u_lbuf_luma_1      178.5   -       525.5   678.8   320.5   301.5   46.2-73.2
u_lbuf_luma_2      252.7   -       597.2   669.1   332.4   308.2   62.3-92.7
u_lbuf_luma_3      249.7   -       596.3   672.6   332.7   306.7   61.1-90.7
u_lbuf_luma_4      260.9   -       639.5   672.5   400.8   310.2   38.7-102.7
u_lbuf_luma_5      247.0   -       625.9   678.1   381.5   309.2   37.6-99.6
u_lbuf_luma_6      227.3   -       657.8   678.8   368.0   309.2   37.6-80.1
u_lbuf_luma_7      211.4   -       629.9   695.3   356.4   307.9   37.1-64.6
u_lbuf_luma_8      184.5   -       664.7   694.9   340.6   305.7   37.1-65.8
u_lbuf_luma_9      215.6   -       659.1   670.7   339.1   304.2   37.1-74.7
u_lbuf_chroma_0    156.8   100.2   423.0   665.8   280.8   302.8   66.6-102.4
u_lbuf_chroma_1    140.5   102.4   449.2   669.3   279.8   301.3   65.9-83.8
u_lbuf_chroma_2    168.2   117.7   462.0   644.0   282.9   297.6   50.0-83.8
u_lbuf_chroma_3    128.6   105.1   412.4   648.6   283.6   297.0   49.3-83.8
u_lbuf_chroma_4    172.8   134.1   624.2   664.2   311.7   301.8   65.9-75.8
u_lbuf_chroma_5    129.1   127.3   620.7   664.2   309.6   300.7   65.8-84.7
u_lbuf_chroma_6    186.2   141.4   611.4   665.7   306.6   303.2   67.5-78.8
u_lbuf_chroma_7    168.0   120.2   594.2   663.2   305.7   302.5   67.5-83.1
u_edge_params      488.4   -       388.0   562.2   581.5   294.5   46.4-86.2
u_colstore_luma    148.9   -       496.3   659.1   342.9   292.2   55.9-96.6
u_colstore_chroma  168.4   -       548.9   622.9   391.7   291.3   47.6-82.8
================== ======= ======= ======= ======= ======= ======= ============

Per macro, ``bist``. Clock arrivals and mux delays are those of ``func`` within 0.7 ps,
and "BIST" is the worst path from the controller's registers into the macro's pins:

================== ======= ======= ======= ======= ======= =======
Memory             read    store   address enable  data    BIST
================== ======= ======= ======= ======= ======= =======
u_lbuf_luma_0      151.5   -       599.5   698.4   321.2   185.6
u_lbuf_luma_1      178.5   -       525.1   678.4   320.4   184.8
u_lbuf_luma_2      252.7   -       597.2   669.1   332.3   195.9
u_lbuf_luma_3      249.7   -       596.3   672.6   332.7   195.8
u_lbuf_luma_4      260.9   -       639.5   672.1   400.8   248.7
u_lbuf_luma_5      247.0   -       625.9   677.5   381.2   209.7
u_lbuf_luma_6      227.3   -       657.8   678.8   367.7   196.2
u_lbuf_luma_7      211.4   -       629.9   695.3   355.8   176.2
u_lbuf_luma_8      184.5   -       664.7   693.6   340.1   165.2
u_lbuf_luma_9      215.6   -       659.1   669.4   338.4   163.6
u_lbuf_chroma_0    156.8   100.2   422.9   665.8   280.8   169.0
u_lbuf_chroma_1    140.5   102.4   449.0   669.3   279.8   167.9
u_lbuf_chroma_2    168.2   117.7   462.0   644.0   282.9   171.6
u_lbuf_chroma_3    128.6   105.1   412.4   647.6   283.6   172.2
u_lbuf_chroma_4    172.8   134.1   624.0   663.0   311.7   191.6
u_lbuf_chroma_5    129.1   127.3   620.5   662.9   309.6   189.2
u_lbuf_chroma_6    186.2   141.4   611.1   664.9   306.6   185.7
u_lbuf_chroma_7    168.0   120.2   594.0   662.0   305.7   184.8
u_edge_params      488.4   -       388.0   561.7   581.0   199.5
u_colstore_luma    148.9   -       496.1   659.1   342.8   193.3
u_colstore_chroma  168.4   -       548.7   622.6   391.6   143.8
================== ======= ======= ======= ======= ======= =======

We extract the wires before reading the constraints. The port budgets take their
reference register from the clock arrivals at the moment the SDC is read. Without
parasitics they take one whose clock arrives 5 ps after the mean, and the block's worst
slack then reads 29.1 ps instead of 33.7 ps. The memory paths do not depend on the
budgets.

Cell accounting
---------------

Cells are counted as ``scripts/check_vt.py`` counts them: ASAP7 standard cells without
taps, fill and decap. Synthesis gives 94,712 in ``synth.v``. The final database holds
114,720, the same cells by name as ``final.v``. The 21 macros, 6,239 taps and 1,120,018
fillers are not counted, and there is no decap. A cell belongs to the stage whose
database first holds it:

==================== ====== ====== ====== ====== ====== ====== ====== ======
Class                place  stitch detail tree   global ECO    total  pattern
                                   place         route
==================== ====== ====== ====== ====== ====== ====== ====== ======
synthesis cells kept                                           92,522 [1]
clock tree                                508                  508    [2]
port buffers                              15                   15     [3]
scan-out buffers            12                                 12     [4]
scan-enable leaves          154                                154    [5]
scan-enable trunk    4      1,330  530    1,077                2,941  [6]
repair buffers       8,381  3,748  1,637  1,147  60            14,973 [7]
rebuilt logic                      527    514                  1,041  [8]
cloned cells                       22                          22     [9]
hold buffers                       5      1,718  316    493    2,532  [10]
synthesis cells gone -564   -497   -740   -389                 -2,190
==================== ====== ====== ====== ====== ====== ====== ====== ======

94,712 synthesis cells, less 2,190 removed, plus 22,198 added, give the 114,720 final
cells. The floorplan, detailed routing and fill add no counted cell. Of the synthesis
cells kept, 21,598 are flops swapped to ``SDFHx1`` and 9,172 more changed size or Vt. The
one clock gate (``ICGx1``, ``u_bist.u_gate.u_cell``) is a synthesis cell, so with the 508
tree buffers it makes the 509 tree cells of the clock check. Patterns:

1. the instance name is in the synthesized netlist;
2. ``^(clkbuf_|clock_spine_|clock_macro_|clock_gated)``;
3. ``^port_``;
4. ``^scan_out_buffer_``;
5. ``^scan_en_leaf_``;
6. a buffer or inverter reached from ``scan_en`` through buffers and inverters alone
   (most carry repair names: the timing-driven placement builds the trunk);
7. ``^(rebuffer|load_slew)\d+$`` and not in the scan-enable trunk;
8. ``^remap\d+$``, gates of logic cones that setup repair rebuilt;
9. a synthesis name with ``_N`` appended (eleven flops and eleven gates);
10. ``^hold\d+$``.

The ECO's 493 hold buffers match run 006. Most of the growth comes from buffering in the
timing-driven placements (12,129 repair buffers at placement and stitch, and the
scan-enable trunk).

Congestion after global routing
-------------------------------

.. image:: ../doc/congestion.png

The picture shows each 0.57 um gcell of ``8_global_route.odb`` coloured by the usage
over capacity that the router keeps in the database, taken for the busier direction
(M2, M4 and M6 against M3, M5 and M7). The grey line is the core, the light lines are
the macros, and the white square marks the hot spot. The legend gives each colour's
lower bound. The router's capacity is the one that its overflow
count uses: 2,307 layer edges have usage above it (M4 1,403, M2 499, M6 390, the vertical
layers 15), exactly the count of run 006. The busy area is the band under the middle of
the line-buffer row, from the luma line buffers down to roughly 70 um. The line buffers
themselves show high ratios because only M5 to M7 pass over them.

The hot spot at (193.8, 115.1) to (196.1, 117.4) um lies 1.6 to 3.9 um below
``u_lbuf_luma_4`` (its halo starts at 117.0 um), 5 um west of the mouth of the channel
that it shares with ``u_lbuf_luma_5``. Under it are:

- 16 inverters on ``rd_out`` bits of ``u_lbuf_luma_4`` (bits 12 to 26, 48 to 52, 94 to
  102), which drive the gates of the collar's comparator (``OA33x2``), 13 of them also
  the functional read path, and four ``OR5x1`` and one ``AND5x1`` of that comparator's
  reduction tree;
- write-data buffers that fan ``luma_wdata`` and ``chroma_wdata`` out to several macros
  (``rebuffer19538`` drives ``wd_in[102]`` of ``u_lbuf_luma_4``, 9, 8 and 7);
- 57 ``rd_out`` nets of ``u_lbuf_luma_4`` and 9 of its neighbours, 16 write-data nets and
  141 nets of logic, which head west and south from the channel mouth.

=========== ============== ================ ============================
Layer       Global route   Final wires,     Final wires, share of the
            usage/capacity tracks touched   track length in the box
=========== ============== ================ ============================
M2          98.3%          53 of 59         64.6%
M4          98.9%          48 of 47         75.7%
M6          100.7%         22 of 36         52.5%
M3          81.3%          62 of 63         56.1%
M5          80.3%          42 of 47         42.0%
M7          84.7%          22 of 36         40.1%
=========== ============== ================ ============================

The track counts are the router's capacity across the box. A short pin-access wire off
that grid also counts as a track touched, hence 48 of 47 on M4.

The horizontal layers are full in the global route (99.1% together) and the vertical
ones are at 82%. Detailed routing still closed for three reasons. The demand is at or
under the capacity on every layer but M6, which is one track over. The tightest 4 by 4
windows anywhere reach only 102.4% (horizontal) and 98.5% (vertical), so an edge over
capacity finds room within a few gcells. The vertical layers leave 15 to 20% free to
step round. The final wires touch most horizontal tracks of the box but fill only 53 to
76% of their length there.

Not checked
-----------

- The router's own figure for the spot (108% of what detailed routing fills with ease)
  comes from its check's copy route and is not reproduced. The grid stored in the
  database gives 99.1% for the same box.
- The memory paths are extracted in a fresh session from ``final.odb``. The flow notes
  that extraction can drop the router's patches, so figures may differ slightly from a
  session that read the finish stage's SPEF. FF and hold were not reported, and
  ``shift`` was not timed.
- The refusal runs were made once each. ``make memory-paths-refuses`` renames the
  ``luma_slot`` registers in a copy of the final database and the report fails with
  ``FAIL no cells match u_window.u_deblock.u_linebuf.luma_slot*``.
  ``make cell-count-refuses`` gives the placed netlist in place of ``final.v`` and the
  accounting fails with ``FAIL database and netlist differ``. The congestion map stops on
  ``7_cts.odb``, which has no gcell grid.
- The detailed route and finish reports of run 006 (+28.6 ps) and the ECO's (+33.9 ps)
  show the same worst path, ``fsw_ready`` into ``u_output.u_fifo.count[3]``. Their port
  budgets count from different reference registers (299.7 against 294.4 ps), so about
  5 ps of the gain credited to the ECO comes from the order in which those sessions read
  the constraints.
