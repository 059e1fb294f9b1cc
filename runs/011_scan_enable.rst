Run 011: scan_en timed, the scan-enable tree, and the release layout
====================================================================

Run 011 is the first layout with everything of release 1.2 together: ``scan_en`` timed in
``shift`` and given the protocol's window in the flow constraint, the scan-enable tree, the
chains stitched by leaf (run 010) and the hold repair of run 009. It was built with ``make
route THREADS=8``. Synthesis ran again because the flow constraint changed (66,011 cells).

scan_en in the constraints
--------------------------

In release 1.1 no mode timed ``scan_en``: it was a case constant in all three, and the flow
constraint gave it 500 ps at 1.0 GHz. The scan test protocol (integration notes) changes it
only on a falling edge of the 100 MHz shift clock, and the tester reaches the port within the
locked 4.0 ns. The shift mode now launches it on the falling edge with that budget, so its
paths to 21,598 flop and the gates' test pins, and capture with ``test_mode`` at 1, are timed at
SS and FF. The flow constraint gives the same window at 1 ns as a ten-cycle multicycle path
from the clock's own falling edge (input delay 8.5 ns and 4.5 ns, setup 10, hold 9), and the
scan simulations assert the protocol that justifies it: every change comes while ``clk`` is
low, at a falling edge, at least 5 ns before the next rising edge, with a period of at least
10 ns. ``make scan-shift-protocol-refuses`` moves the change to 1 ns before the capture edge::

    ERROR: tests/scan/scan_protocol.sv:57: scan protocol: scan_en changed at 14.000 ns, 1.000 ns before the rising edge, 5.000 ns needed
    SCAN SHIFT FAIL: 0 bits wrong and 4 protocol violations

On the release 1.1 layout, with the new constraints, sign-off's slack check timed 22,013 ends
from ``scan_en`` in ``shift`` (``--only slack,electrical,sdc,constrained,clocks``, all
passing):

=========================================== ========= ========== ========= ==========
Ends reached from ``scan_en``, 1.1 layout   SS setup  SS hold    FF setup  FF hold
=========================================== ========= ========== ========= ==========
all (22,013)                                +522.3    +5,087.8   +687.0    +5,052.5
21,598 flop SE pins                         +538.9    +5,087.8   +706.1    +5,052.5
394 gate test pins                          +522.3    +5,147.3   +687.0    +5,084.5
=========================================== ========= ========== ========= ==========

Under the old flow budget ``scan_en`` was the flow's worst setup path at FF, and repair at
detailed placement spent its last rounds on gate test pins (``u_window_gate.u_cell/SE``).

Scan-enable tree
----------------

The tree is described in the plan's Test section. In run 011 the stitch stage reports::

    scan_enable_tree: 1278 buffers and inverters removed; 21566 flop and 142 gate SE pins, 43 inverted loads
    scan_enable_tree: leaf BUFx16f_ASAP7_75t_R 566, inverter INVx4_ASAP7_75t_R 17, branch BUFx12f_ASAP7_75t_R 60, trunk BUFx12f_ASAP7_75t_R 18

The flow's final report times ``scan_en`` in ``shift`` at +228.3 ps of setup at SS and
+529.8 ps at FF, and the gates' test pins at +386.1 ps and +633.5 ps.

The clock tree with the new placement
-------------------------------------

The first builds of this placement missed the tap spread of the symmetric tree. The builder
left one tap behind another and three lone buffers at the common depth, and the tree stage's
old rule took those three out, so the taps stood at 6 to 8 cells and spread over 59.8 ps.
Three changes followed, each on the cause that the layout showed:

============================================= ========= ============= ========= =========
Tree stage                                    Taps ps   Depths        Insertion Tree slew
============================================= ========= ============= ========= =========
lone buffers taken out (1.1 rule)             59.8      6 to 8        336.8     53.1
only deeper taps moved up                     9.9 (est) 7             350.0 est -
a tap one level short split in two below it   21.2      7             339.6     57.9
the builder working on M6 and M7              12.1      7             334.4     57.9
============================================= ========= ============= ========= =========

The short tap drove three macro stand-ins and a gate copy over 140 um and gave 66.5 ps of slew
at the farthest stand-in. Once it was split, the taps were balanced at the placement estimate
(9.9 ps) but spread over 21.2 ps once routed, the earliest at the far east edge: the builder
priced its levels on M4 to M7 and they are routed on M6 and M7, whose resistance is 0.6 times
that of M5. A clock wire setting changed nothing, because the estimate prices clock nets by
their layers; building with the clock on M6 and M7 did.

Release 1.2 layout
------------------

The final layout of run 011 (``make route THREADS=12`` from the tree stage on, the same layout
byte for byte as the empty-build run of sign-off 007) against release 1.1 (run 005):

==================================== ============= ================
Figure                               1.1           run 011
==================================== ============= ================
routed cells                         93,344        79,492
hold buffers                         12,563        1,104
repair buffers                       11,664        10,832
scan-enable buffers                  2,580         663
clock tree, gate copies              1,296, 253    1,154, 231
rebuilt logic                        247           1,893
cell area                            15,473.7 um2  14,446.1 um2
worst setup, flow's final report     +32.0 ps      +85.7 ps
worst hold (FF), flow's final report +15.7 ps      +9.4 ps
clock insertion, skew, tap spread    325.3, 34.2,  334.4, 38.9,
                                     10.9 ps       12.1 ps
tree slew at SS, TT, FF              52.7, 44.3, - 57.9, 55.0, 55.6
leaf crossings, chain wire           17,499,       997,
                                     50,970 um     76,049 um
router violations                    0             0
==================================== ============= ================

The worst hold of the flow's final report, +9.4 ps in ``func`` at FF, is the path from the
``scan_in[8]`` port to the first flop of chain 8, which the flow's own constraint reads at
+10.0 ps, at the ECO's margin; the modes' constraints place the ports' reference a little
apart from the flow's. Why the rebuilt logic grew we did not trace; its cells are counted in
the routed total and the equivalence checks cover them.

The first whole run of this layout (sign-off 007, first attempt) failed the slew limit at one
pin: the ECO's hold repair had turned the slew buffer on the 146 um wire from ``scan_in[5]``
to the first flop of chain 5 into ``HB1xp67``, and sign-off read 324.7 ps where the flow read
314.2 ps (limit 320 ps). The ECO now keeps slews 5% under the limit (``set_max_transition
304``), which repairs two nets before hold repair and gives that pin 22 ps. The release layout
differs from run 011 in the ECO only: 79,499 routed cells, 1,106 hold cells, 14,446.5 um2,
timing and clock figures unchanged.
