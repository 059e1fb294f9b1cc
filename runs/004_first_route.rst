Run 004: clock tree, routing and ECO
====================================

The first pass after detailed placement, on the RTL of commit bd2c828 (92,610 cells
at synthesis, 114,637 after the tree, repair and the ECO's buffers).

The clock tree is an unloaded spine of two LVT ``BUFx16f`` from the southwest clock pin
to the middle of the band on M6 and M7, and the tree builder below it with a skew bound
of 40 ps. The macro clock pins hang on twelve pre-placed ``BUFx16f`` leaves on
double-spaced wires. Global routing used signals on M2 to M7 with a 25% reserve on every
layer. 429 gcell edges exceeded the reserve by 436 tracks, all with free tracks left,
the tightest under the luma line buffers at (250, 130) um. Detailed routing took 37 s.

======================= ================ ================ ================
Figure                  after tree       global route     after ECO
======================= ================ ================ ================
func/bist SS setup (ps) +19.5            +44.4            +33.4
func/bist FF hold (ps)  +15.0            +9.6             +13.9
TNS, every mode         0                0                0
router violations       -                -                2
======================= ================ ================ ================

The project's clock script (``scripts/clock_check.tcl``) reads on the final database at
SS::

    insertion 360.0 ps latest at u_lbuf_luma_0.u_macro/clk (limit 350)
    flops     329.6 to 357.4 ps at 21598 clock pins
    macros    334.3 to 360.0 ps at 21 clock pins
    skew      30.5 ps (limit 80)
    slew      54.0 ps worst of 22477 clock pins (limit 60)
    FAIL insertion

Insertion misses by 10 ps at the luma line-buffer clock pins, the farthest sinks from
the southwest root. The skew of 30 ps leaves room to pull the macro leaves earlier with
a shorter spine, which is the next fix to try.

The two router violations are M4 spacing between the abutting west-column macros
(``u_colstore_chroma`` against ``u_edge_params`` at y 46.2 um, ``u_edge_params`` against
``u_colstore_luma`` at y 88.2 um), where their pins at x 43.8 um face each other. They
need a gap between those macros in the floorplan, not an ECO.

SLVT cells are 5.9% of 114,637 (limit 35%).
