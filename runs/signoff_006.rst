Sign-off 006: the release run of 1.1
====================================

The release run, by ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10`` at commit
a01df3a from an empty build folder. Synthesis, the final DEF, the final netlist and the
chain report came out byte for byte as those of sign-off run 005, so runs 005 and 008's
figures hold for this layout. The whole target took 81.2 minutes, 3,922 s of them in the
sign-off command.

The project's checks ran first and passed, with the figures of run 005: the gate table,
equivalence of the synthesized, placed and final netlists with their refusals, the clock
check (insertion 325.3 ps, skew 34.2 ps, taps 10.9 ps, slew 52.7 ps at SS and 44.3 ps at TT)
and its two refusals, SLVT 8.1%, the floorplan and scan targets, scan shift, the bank-mux
patterns and their refusal, and the four-state reset run.

The sign-off command's verdict::

    PASS  routing      6 of 6 items passed, 3922 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bigfork_ilf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release compared its figures with ``runs/signoff.csv`` as run 005 recorded them, and the
record check passed. ``signoff/pending`` holds only the project's own rows for the five
mutant survivors, which the sign-off command does not judge.

Release 1.1 is tagged ``v1.1`` at a01df3a.
