Sign-off 012: the release run of 1.3
====================================

The release run, by ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` at commit 697e5ea
from an empty build folder. One call built the base to GDS and signed it off under
``signoff/bigfork_ilf.toml``, then built the ECO on the base's final database and signed it off
under ``signoff/bigfork_ilf_eco1.toml``. It took 141.5 minutes (8,490 s) and exited 0, so every
project check of both configurations passed as well.

The base's synthesized netlist, final DEF, final netlist and chain file, and the ECO's
synthesized netlist, final DEF, final netlist and chain file, came out byte for byte as those
of sign-off run 011, and so as those of runs 009 and 010. The record check compared the run's
figures with ``runs/signoff.csv``: 20 of 20 for the base and 18 of 18 for the ECO.

The sign-off command's verdicts::

    PASS  slack        54 of 54 items passed, 1536 s
    PASS  routing      6 of 6 items passed, 3358 s
    PASS  goals        19 of 19 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bigfork_ilf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       12 of 12 items passed, 448 s
    PASS  slack        54 of 54 items passed, 1608 s
    PASS  routing      6 of 6 items passed, 3207 s
    PASS  goals        19 of 19 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bigfork_ilf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

=================== ==================== ====================
Figure              Base                 ECO
=================== ==================== ====================
setup, worst        +54.8 ps (54.832)    +54.4 ps (54.372)
hold, worst         +7.4 ps (7.391)      +6.8 ps (6.777)
power, workload     118.45 mW            118.45 mW
logic power         20.12 mW             -
cell area           14,615.6 um2         14,615.6 um2
frozen              -                    12 of 12, 51 nets rerouted
=================== ==================== ====================

The hand-off views of release 1.3 were then built from this build's ECO database by ``make
handoff``, and ``make handoff-refuses`` refused its two damaged copies.

Not run here: CI's own checks, which ran on a fresh clone of the same commit.
