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
