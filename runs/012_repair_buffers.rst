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
run 011          16         1,093      3,251        4,594      1,946   2         10,902
================ ========== ========== ============ ========== ======= ========= =======

By stage in run 011::

    stage                  scan links     macro inputs  fanout and load      wire length            setup  scan-enable net   total
    4_place                         0              241             2076             2233             1006                0    5556
    5_scan_stitch                   0              296              759             1232              631                1    2919
    6_detail_place                  0              513              362              859              283                1    2018
    7_cts                          13               24                5              110                4                0     156
    8_global_route                  3               19               49              160               22                0     253

What each cause comes from, and what was done:

- **scan-enable net**: a setting and a structure. The flow constraint gave ``scan_en`` a
  1.0 GHz budget, so repair buffered and resized for its setup, and its worst ends at
  detailed placement were clock-gate test pins. The constraint now gives it the window of the
  scan protocol (run 011), and the stitch stage builds a tree of 661 cells that repair may
  not touch. Two buffers remain on the net: a port buffer and one cell that the placement
  repair made before the tree replaced the rest.
- **scan links**: a structure, the chain order. The chains are stitched again by leaf in the
  tree stage (run 010), which takes the old links' buffers out with them.
- **setup**: fell by 384 with the ``scan_en`` budget, most at the tree stage (69 to 4). The
  rest are the 1.0 GHz paths themselves.
- **macro inputs**: a structure of the RTL. Each line-buffer write-data bit and address bit
  goes to all ten luma or all eight chroma macros along the 337 um row (in 1.1, 338 trees
  whose sinks are all macro pins, 249 of them with 8 or 10 pins over 200 to 375 um). The release keeps the RTL and the macros as they are.
- **wire length**: the data flow across the band in its fixed order (2,542 trees of under 16
  sinks over 80 to 400 um in 1.1, most with one to three buffers). The outline, the macros and
  the unit order stay.
- **fanout and load**: broadcast nets of the datapath (window selects and enables on 600 to
  2,700 pins), also the RTL's.

The cell area went from 15,473.7 um2 in 1.1 to 14,449.8 um2 in run 011, most of it from the
hold cells (run 009) and the scan-enable tree.
