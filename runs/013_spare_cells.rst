Run 013: spare cells for the 1.3 base
=====================================

Release 1.2 had no spare cells, so any fix after tape-out needed a new base layer set. Run 013
builds the 1.3 base: 1.2's RTL, constraints and flow with one more stage,
``flow/spares.tcl``, between the stitch and detailed placement (``doc/plan.rst``, Spare cells).
The build was seeded with 1.2's databases up to the stitch, then ``make route`` and the
project's checks of ``make signoff`` ran in it.

The stage laid a grid of 19.45 um pitch, derived from the 1.3% area target and the 49,390 um2
of rows, over the core (21 x 10 squares). The first version put a cluster only in the 118
squares that held logic at global placement. Detailed placement's repair then put a buffer,
``rebuffer945``, in the northeast corner above the band, where no square had held logic, and
the layout check failed::

    FAIL spares/distance        every functional cell within 105.9 um of a complete cluster, farthest rebuffer945 (limit 30)

A square with rows and no logic now also gets a cluster when a corner of its rows lies farther
than 30 um from every cluster, which added 16. The stage's report::

    placed logic  76623 cells, 13737.0 um2, in 49390.1 um2 of rows
    cluster       14 cells, 5.400 um wide, 1.458 um2
    pitch         19.45 um for 130.5 clusters at 1.3% of 14446.5 um2; grid 21 x 10 of 19.15 x 20.09 um
    clusters      134, 118 of them in squares with logic, 210 squares in all
    spare cells   1876, 195.4 um2 (1.40% of the placed cells and spares)
    displacement  1.07 um at most from the middle of a square's rows

The clusters hardly moved the logic. Detailed placement displaced cells by 29,876 um in all
(29,782 um in 1.2), 0.3 um on average and 86.4 um at most, as in 1.2, and ``check_placement``
stayed clean. The layout check on the final layout::

    pass spares/clusters        134 complete clusters of 14 cells, fixed and abutted in one row; incomplete or loose []
    pass spares/distance        every functional cell within 27.1 um of a complete cluster, farthest _076366_ (limit 30)
    pass spares/area            1876 spare cells, 195.4 um2, 1.34% of 14615.6 um2 of cells (limits 1% to 2%)
    pass scan/spares            134 unused spare flops held on their tie nets and off every chain, 0 in use counted as scan flops

Its refusal took out cluster 013, the one nearest to the farthest cell, and failed::

    FAIL spares/distance        every functional cell within 44.3 um of a complete cluster, farthest rebuffer40028 (limit 30)

Checks
------

The first build stopped in the tree stage, because the stage had skipped the flop's clock pin
(its pin type is a clock, not a signal) and left it open, and the stitch by leaf found a flop
without a clock net. The stage now ties it, and the stitch by leaf skips a flop whose clock is on
its tie net. On that first placed layout the layout check failed coverage, leaf and enable on
the 134 spare flops, and on the tied layout the strict placed report failed all three modes on
one warning of 134 unclocked pins. The clock check, the cell accounting, the hand-off check, the
bank-mux pattern generator and the test pin list were changed from their code, which counts
every flop of the netlist as a sink or a scan flop. The reset run, the equivalence checks and the
scan shift passed unchanged. The reset run simulates the synthesized netlist, which has no
spares, and an unused spare has no output for the equivalence to compare. The bank-mux patterns
had to be written again, because the stitch by leaf ordered the chains differently (71,554 um of
chain wire against 71,764 um), and the run with the old files failed on 15,824 bits. The cell
accounting also met a repair buffer named ``wire49782`` from global route, the repair's long-wire
kind, which had no class, and it now counts with the repair buffers.

Every check then passed, and so did every refusal, the new ones included: ``check-spares-refuses``,
the untied clock of ``clock-check-refuses`` (21,619 of 21,620 sinks), the missing and floating
spares of ``cell-count-refuses`` and the netlist without spares of ``test-pins-refuses``. The strict
report's refusal was run by hand, on a copy of ``5_spares.odb`` with ``spare_000_sdfh_1``'s clock
pin taken off its tie, and failed::

    FAIL constrained/func         0 unconstrained endpoints, 1 warnings, 0 unused spare flops unclocked on their tie nets

Against 1.2
-----------

1.2 from its release build, the 1.3 base from this run. Setup and hold are the ECO's final
report (func at SS and FF).

========================== ================= =================
Figure                     1.2               1.3 base
========================== ================= =================
clusters, spare cells      none              134, 1,876
spare area                 none              195.4 um2, 1.34%
worst distance to a spare  none              27.1 um
routed cells               79,499            81,078
hold buffers               1,106             968
cell area                  14,446.5 um2      14,615.6 um2
worst setup, flow          +85.7 ps          +50.2 ps
worst hold, flow           +9.6 ps FF        +8.3 ps FF
setup, hold at sign-off    +89.2, +7.6 ps    +54.8, +7.4 ps
clock insertion, skew      334.4, 38.9 ps    334.2, 30.7 ps
router violations          0                 0
========================== ================= =================

Setup fell by 35.5 ps. The worst path runs from ``lane_line[291]`` to the chroma lane 3 flop
``strong_1`` in the edge filter, 853 ps of logic against 845 ps for 1.2's worst path, and no
cluster lies on it (the nearest are 6 to 16 um from its cells). The loss is in the clock: the
launch flop is clocked at 325.0 ps and the capture flop at 272.6 ps, with 21.3 ps of common path,
where 1.2's worst pair had 311.9 and 271.4 ps with 35.5 ps. The clusters changed the placement
enough for the tree stage to make 376 gate copies instead of 374 and group the flops differently.
Setup stays positive with TNS 0 in every mode, so the stage was left as it is.

Sign-off's slack and electrical checks alone ran on this layout (``signoff run
signoff/bigfork_ilf.toml --only slack,electrical -j 4 --out build/signoff/quick``, 20 minutes)::

    PASS  electrical   19 of 19 items passed, 1172 s
    PASS  slack        54 of 54 items passed, 1174 s
    figures: period_ns=1 setup_slack_ns=0.054832 hold_slack_ns=0.007391

The whole sign-off run, the hand-off views beyond ``make handoff``'s check, and ``make ci`` from a
fresh clone were not run for the base.
