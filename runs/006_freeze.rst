Run 006: the frozen RTL in the fixed outline
============================================

The RTL was frozen at e7de5c5, after the link buffers, the BIST collars and the macro
models were each written once instead of three times. Registers moved one level down
in their names (``u_input.u_fifo.entries``, ``u_lbuf_luma_0.u_collar.bist_fail``), and
nothing else changed at the ports or in cycles: synthesis gives 94,712 cells with
21,598 flops, as before the change. The outline was computed from this netlist and
fixed at 402.192 x 200.880 um. The ECO now keeps 10 ps of hold in hand instead of 5.

================================= ============ ============ ============ ============
Stage                             SS setup     FF hold      TNS          Router
================================= ============ ============ ============ ============
tree and repair                   +13.5 ps     +15.0 ps     0            -
global route                      +27.4 ps     +9.8 ps      0            -
detailed route, extracted         +28.6 ps     +9.6 ps      0            0
ECO, extracted                    +33.9 ps     +9.8 ps      0            0
================================= ============ ============ ============ ============

Every mode meets timing at both corners (shift has over 5 ns of setup slack). The ECO
added 493 hold buffers and touched 1,141 nets. With a 5 ps hold margin it had ended at
+5.0 ps, on the input ports of the sample link, whose registers see the clock 34 ps
after the mean arrival that the port budgets count from.

Global routing showed 2,307 gcell edges over the 25% reserve, all with free tracks. The
tightest area, under the middle of the line-buffer row at (194, 116) um, asked for 108%
of what detailed routing fills with ease.

The project's checks on the final layout (``make signoff`` before the sign-off command):

- Clock: insertion 310.2 ps at ``u_lbuf_luma_4`` (limit 350), flops 287.4 to 301.1 ps,
  macros 291.3 to 310.2 ps, skew 22.8 ps (80), 50 taps seven cells deep within 6.2 ps
  (15), worst slew 52.3 ps at the BIST gate's first leaf (60).
- SLVT 6.9% of 114,720 cells (35%).
- Floorplan and scan targets on the final DEF: all pass, start utilization 52.1%,
  placed 54.5% with taps and macros, twelve chains of 1,799 to 1,800 flops.
- Scan shift through all twelve chains, and the four-state reset check: pass.
