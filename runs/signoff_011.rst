Sign-off 011: base and ECO recorded in one call
================================================

The whole sign-off of release 1.3, by ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` at
commit ab38067 from an empty build folder. One call built the base to GDS, ran the project's
checks and the sign-off command on ``signoff/bigfork_ilf.toml``, then made the ECO's sources,
synthesis and layout from the base's final database, ran the ECO's checks and the sign-off
command on ``signoff/bigfork_ilf_eco1.toml``. It took 131.5 minutes (7,890 s) and exited 0.

The layouts came out byte for byte as those of runs 009 and 010: the base's synthesized
netlist, final DEF, final netlist and chain file, and the ECO's synthesized netlist, final DEF,
final netlist and chain file. Both configurations wrote their figures to ``runs/signoff.csv``,
and the file came out unchanged, so every figure of runs 009 and 010 stands for this run.

The sign-off command's verdicts::

    PASS  slack        54 of 54 items passed, 1346 s
    PASS  power        3 of 3 items passed, 1936 s
    PASS  ir           2 of 2 items passed, 2205 s
    PASS  routing      6 of 6 items passed, 2914 s
    PASS  goals        19 of 19 items passed, 0 s
    SIGNOFF PASS bigfork_ilf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  frozen       12 of 12 items passed, 401 s
    PASS  slack        54 of 54 items passed, 1520 s
    PASS  ir           2 of 2 items passed, 2157 s
    PASS  routing      6 of 6 items passed, 3181 s
    PASS  goals        19 of 19 items passed, 0 s
    SIGNOFF PASS bigfork_ilf_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check of both configurations passed, with the figures of runs 009 and 010: the
base's equivalence, clock check, layout check with the spare rules, scan shift, bank-mux
patterns, four-state reset run and cell accounting with their refusals; the ECO's layout
check (0 cells added, removed, moved or resized, only the 51 touched nets with new wiring),
new-path timing, equivalence with the patched synthesized netlist, clock check, layout check,
shift through all twelve chains, bank-mux patterns, reset run, cell accounting (21 spares in
use) and the six ``DEBLOCK_OFF`` runs on the patched RTL, its synthesized netlist and the
ECO's final netlist, each with its refusal.

=================== ================= =================
Figure              Base              ECO
=================== ================= =================
setup, worst        +54.8 ps func SS  +54.4 ps func SS
hold, worst         +7.4 ps func FF   +6.8 ps func FF
cell area           14,615.6 um2      14,615.6 um2
power, workload     118.45 mW         118.45 mW
synthesized cells   66,011            68,824
frozen              -                 12 of 12, 51 nets
=================== ================= =================

The ECO's synthesized cells are those of the patched RTL's own synthesis, which is the ECO
configuration's synthesized netlist; the layout keeps the base's cells.

Setup and hold moves between base and ECO
-----------------------------------------

Runs 009 and 010 left the ECO's moves of -0.4 ps in setup and -0.6 ps in hold untraced. Both
worst paths are input port paths (``fsw_ready`` for setup, ``side_data[29]`` for hold), and
their data cells, loads and delays are the same to the tenth of a picosecond in both reports.
The port delays are referred to the clock's arrival at the port registers, the latest such
arrival for setup and the earliest for hold. The ECO's rerouted wires change the extracted
coupling of the nets beside them, the clock spine among them (19.3812 to 19.3821 fF), and the
two new sinks load two leaf nets. The latest reference arrival moved from 323.1 to 323.6 ps
and now lies at another register, and the earliest from 193.8 to 193.2 ps, also at another
register. The slack moved with them, so neither move is on a path that the ECO touched.
