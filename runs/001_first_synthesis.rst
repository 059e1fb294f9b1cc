Run 001 and 002: first full synthesis
=====================================

The first synthesis of the whole RTL (all units, 21 macros at full size, ``LANES`` = 4)
gave 141,544 cells, 37,445 of them flops (DFFHQNx1), against the planned 50,000. Of the
flops, 28,498 were in ``u_window.u_deblock``, most of them the row stores of the
processing order (4 rows of 132 luma columns and 3 rows of 66 chroma columns for the
vertical pass, and the deblocked rows for SAO), each with an enable mux.

Placed timing at SS missed in ``func`` and ``bist`` by 168 ps (run 001). The worst paths
ran through ripple carry chains of full-adder cells in the motion-vector comparisons of
``u_bs``. For run 002 synthesis was barred from the full-adder cell, allowed SLVT cells,
timed with a 10% late derate and at high effort. Placed WNS became +39.1 ps in ``func``
and ``bist``, with these paths the worst::

    u_window.u_deblock.lane_line[210] -> u_edge.g_lane[2].u_luma.s3_l0_1[9]       +18.0 ps
    fsw_ready -> u_output.pictures_started[3]                                      +19.3 ps
    lane_line[122] -> g_lane[1].u_chroma.strong_r1_1[9]                            +19.9 ps

(figures from the run before the last grid change; the final run 002 read +39.1 ps.)

======================= ========== ==========
Figure                  Run 001    Run 002
======================= ========== ==========
func and bist WNS (ps)  -168       +39.1
func TNS (ps)           n/a        0
hold WNS (ps)           n/a        -8.3
cells                   141,544    141,544
core (um)               -          465.4 x 232.5
======================= ========== ==========

Hold misses before the clock tree are on input ports with a minimum delay of 0, and are
left to hold repair after the tree. The cell count was the remaining problem: a full
sign-off of the kit ran out of memory near 150,000 cells on this machine, and run 003
answers it.
