Run 012: repair buffers by stage and cause
==========================================

Release 1.1 ended with 11,664 repair buffers and a scan-enable trunk of 2,538 that repair had
built, 14,202 cells in all. ``make repair-causes`` (``scripts/repair_causes.py``) classes every
repair buffer of a final netlist by the stage whose database first holds it (the lists of
``make cell-count``) and by what it serves:

- **scan links**: every sink below it is an ``SI`` pin;
- **macro inputs**: every sink below it is a macro pin;
- **fanout and load**: its buffer tree, from the first driver that is no buffer or inverter,
  has 16 sinks or more;
- **wire length**: that tree has fewer sinks but spans 80 um of half perimeter or more;
- **setup**: any other, a buffer on a short net of few sinks;
- **scan-enable net**: any buffer reached from the ``scan_en`` port.

The rules are ours, not the repair's own accounting: the placer's timing-driven passes and the
repairs do not report by cause. The logs agree in kind. At placement the timing-driven passes
added 2,289 um2 of buffers and sizes ("for the clock and for limits of slew, load and fanout"),
and run without them the detailed placement's ``repair_design`` found 3,143 slew and 413
capacitance violations and inserted 5,786 buffers, and setup then missed by 160 ps.

Release 1.1 (run 005 layout) against the layout of run 011:

================ ========== ========== ============ ========== ======= ========= =======
Layout           scan links macro      fanout and   wire       setup   scan-     total
                            inputs     load         length             enable
================ ========== ========== ============ ========== ======= ========= =======
1.1              30         1,163      3,328        4,813      2,330   2,538     14,202
run 011          12         1,079      3,275        4,509      1,957   2         10,834
================ ========== ========== ============ ========== ======= ========= =======

By stage in run 011::

    stage                  scan links     macro inputs  fanout and load      wire length            setup  scan-enable net   total
    4_place                         0              241             2106             2236             1027                0    5610
    5_scan_stitch                   0              293              788             1250              637                1    2969
    6_detail_place                  0              520              375              873              287                1    2056
    7_cts                          12               11                5              109                3                0     140
    8_global_route                  0               14                1               41                3                0      59

What each cause comes from, and what was done:

- **scan-enable net**: a setting and a structure. The flow constraint gave ``scan_en`` a
  1.0 GHz budget, so repair buffered and resized for its setup, and its worst ends at
  detailed placement were clock-gate test pins. The constraint now gives it the window of the
  scan protocol (run 011), and the stitch stage builds a tree of 661 cells that repair may
  not touch. Two repair cells remain on it, an ``INVx5`` and a ``BUFx2`` behind the inverter leaf
  ``scan_en_inverter_15_`` with 17 and 16 flop loads, made at the stitch and at detailed
  placement; we did not trace how repair reached a net that the tree fixes.
- **scan links**: a structure, the chain order. The chains are stitched again by leaf in the
  tree stage (run 010), which takes the old links' buffers out with them.
- **setup**: fell by 373 with the ``scan_en`` budget, most at the tree stage and global route
  (314 to 6). The rest are the 1.0 GHz paths themselves.
- **macro inputs**: a structure of the RTL. Each line-buffer write-data bit and address bit
  goes to all ten luma or all eight chroma macros along the 337 um row (in 1.1, 338 trees
  whose sinks are all macro pins, 249 of them with 8 or 10 pins over 200 to 375 um). The release keeps the RTL and the macros as they are.
- **wire length**: the data flow across the band in its fixed order (2,542 trees of under 16
  sinks over 80 to 400 um in 1.1, most with one to three buffers). The outline, the macros and
  the unit order stay.
- **fanout and load**: broadcast nets of the datapath (window selects and enables on 600 to
  2,700 pins), also the RTL's.

The cell area went from 15,473.7 um2 in 1.1 to 14,446.1 um2 in run 011, most of it from the
hold cells (run 009) and the scan-enable tree.
