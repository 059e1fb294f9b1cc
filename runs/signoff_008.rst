Sign-off 008: the release run of 1.2
====================================

The release run, by ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` at commit
6268ec6 from an empty build folder. Synthesis, the final DEF and the final netlist came out
byte for byte as those of sign-off run 007, so runs 007 and 011's figures hold for this
layout. The whole target took 79.7 minutes, 3,594 s of them in the sign-off command.

The project's checks ran first and passed, with the figures of run 007: the gate table,
equivalence of the synthesized, placed and final netlists with their refusals, the clock
check (insertion 334.4 ps, skew 38.9 ps, taps 12.1 ps, slew 57.9 ps at SS, 55.0 ps at TT and
55.6 ps at FF) and its three refusals, SLVT 7.9%, the floorplan and scan targets with the leaf
rule and its refusal, scan shift with both refusals, the test pin refusal, the bank-mux
patterns and their refusal, the four-state reset run, and the cell accounting (79,499 routed
cells, 1,106 hold cells, 663 scan-enable cells) with both its refusals.

The sign-off command's verdict::

    PASS  power        3 of 3 items passed, 1676 s
    PASS  electrical   19 of 19 items passed, 1735 s
    PASS  slack        54 of 54 items passed, 1741 s
    PASS  ir           2 of 2 items passed, 2358 s
    PASS  routing      6 of 6 items passed, 3594 s
    PASS  goals        19 of 19 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bigfork_ilf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared this run's figures with those that run 007 wrote to
``runs/signoff.csv``.

``make handoff`` on this build wrote the views and passed its check: the proven netlist,
the LEF abstract, Liberty views of ``func``, ``bist`` and ``shift`` at SS and FF (one session
each), SPEF, the SDC of each mode, the GDS, the chain file, the bank-mux patterns and the
scan and BIST pin lists.
