Sign-off 004: the release run of 1.0
====================================

The release run, by ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10`` at commit
7d844b7 from an empty build folder. The flow rebuilt the layout in about eight minutes,
and synthesis, the final DEF, the final netlist and the chain report came out byte for
byte as those of sign-off run 003 (391b637), so run 007's reports hold for this layout
too. The sign-off command took 8,090 s at ``-j 10``.

The project's checks ran first and passed:

==================== =============================================================
Check                Result
==================== =============================================================
equiv-final          equivalent, 31 s: the final netlist with every tree, port,
                     repair and ECO buffer, ``scan_en`` at 0
equiv-final-refuses  not equivalent, 212 s, on a copy with the gate that drives
                     ``reg_ack`` changed
clock-check          insertion 310.2 ps at ``u_lbuf_luma_4``, skew 22.8 ps, 50 taps
                     within 6.2 ps, worst slew 52.3 ps
check-vt             SLVT 6.9% of 114,720 cells
check-layout         every floorplan and scan target on the final DEF; start
                     utilization 52.1%, twelve chains of 1,799 to 1,800
scan-shift           3,616 cycles through all twelve chains
scan-patterns        the committed bank-mux patterns equal a fresh generation
scan-bankmux         40 patterns, 31,940 bits compared, and the unload equal with
                     the clock tree taken out
scan-bankmux-refuses fails as it must with one ``select_5`` bit forced: 334
                     mismatches
xcheck               no control output unknown after reset, RTL and netlist
==================== =============================================================

The sign-off command's verdict::

    PASS  routing      6 of 6 items passed, 8090 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bigfork_ilf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==================== ======= ===============================================================
Check                Result  Figures
==================== ======= ===============================================================
slack                pass    54 of 54; setup +36.5 ps, hold +8.7 ps
bench, gatesim       pass    12 runs; the bist run's 28 fault sessions on the synthesized and
                             final netlists, 24 of 24 items
coverage, mutants    pass    99.9% lines, 99.0% branches; 27 of 30 and 19 of 20 caught
goals                pass    cycles per unit 25.16 (32), BIST 5,139 cycles, die 83,416.3 um2
                             (83,417)
record               pass    18 of 18 figures within 2% of run 003's record
power, ir            pass    138.4 mW; static drop 0.86% (5.4 mV); estimates, typical-only
                             macro views
routing, drc, lvs    pass    no router violation; DRC and LVS pass
==================== ======= ===============================================================

The release bars held: no extra bench, nothing on the pending lists, and every figure
compared with the record.

Attempt before this one
-----------------------

A first release run at 646944c, also from an empty build folder, built the same layout
and stopped twice. The pattern check could not write its log into a folder that a clean
build does not have yet::

    /bin/sh: 1: cannot create build/scan_bankmux/patterns.log: Directory nonexistent

and the sign-off command refused ``--record`` beside ``--release``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The check now makes its folder (7d844b7), and the release compares its figures with
``runs/signoff.csv`` as recorded by run 003 on the same layout, through the ``record``
check. A gate-level run of the new bist run before that attempt (``--only bench,gatesim``)
had shown the faults not applied in sign-off's netlist simulation, which names the macro
``u_u_lbuf_luma_0.u_macro``: BIST_FAIL read 0 where bit 0 was expected. The fault models
now match the instance name at its end (646944c), and 24 of 24 gatesim items passed.

Hand-off
--------

``make handoff`` on this build wrote the views and passed its check, the proven netlist,
the test pin list and the 40 patterns included.

Not run or not checked
----------------------

- Capture at 1.0 GHz with ``test_mode`` at 1 is timed by no mode.
- The memory path figures (run 007) and every macro figure rest on the macros'
  typical-only Liberty and are estimates.
