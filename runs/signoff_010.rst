Sign-off 010: the ECO recorded
==============================

The whole run of release 1.3's ECO under its own configuration, ``signoff/bigfork_ilf_eco1.toml``,
by ``make signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` at commit f97e327 on the build of
sign-off run 009, whose base it starts from. It made the ECO's sources, synthesis and layout from
the base's final database (run 014), ran the project's checks on them and then the sign-off
command, 65.2 minutes in all (3,912 s).

A first attempt at the same commit stopped in the sign-off command when the disk filled up
(``error writing "file4": no space left on device`` in the power and IR checks, after eleven
checks had passed). Old build folders of earlier releases were removed and the run was made
again from the start of ``make signoff-eco``.

The project's checks, all passed:

========================== ===============================================================
Check                      Result
========================== ===============================================================
eco-check, its refusal     0 cells added, removed, moved or resized; 21 new nets and 30
                           rewired, all touched; held shapes equal to the final wiring
eco-paths                  through the new nets, setup +108.9 ps at SS, hold +33.0 ps at FF
equiv-eco, its refusal     equivalent to the patched RTL's synthesized netlist (settled,
                           registers free); the NOR turned NAND is not equivalent
eco-clock-check            insertion 334.2 ps, skew 30.7 ps, taps 9.2 ps over 74, slew 50.2,
                           46.2 and 45.2 ps; two new sinks, 132 spare clocks held
eco-check-layout           132 unused spare flops held, 2 in use on chains; 997 leaf
                           crossings, every chain enters each leaf once; hops within 96.6 um
eco-check-layout-refuses   the staged flop without its scan input fails ``scan/coverage``
eco-scan-shift             all twelve chains, 1,799 to 1,801 flops
eco-scan-patterns,         40 patterns of ``eco/scan_bankmux.patch`` as generated, 31,940
eco-scan-bankmux           bits pass; 334 mismatches with a select forced
eco-xcheck                 patched RTL and synthesized netlist known after reset
eco-cell-count             81,078 routed cells, 1,876 spares found, 21 in use
eco-bench, -main, -refuses the six runs pass on the patched RTL and fail without its patch;
                           the twelve main runs pass with 96,623 and 5,139 cycles
eco-bench-netlists,        the six runs pass on the patched synthesized and the ECO's
-refuses                   final netlist, and fail on the base's final netlist
========================== ===============================================================

The sign-off command's verdict::

    PASS  frozen       12 of 12 items passed, 384 s
    PASS  power        3 of 3 items passed, 1245 s
    PASS  electrical   19 of 19 items passed, 1463 s
    PASS  slack        54 of 54 items passed, 1468 s
    PASS  ir           2 of 2 items passed, 2024 s
    PASS  routing      6 of 6 items passed, 3156 s
    PASS  goals        19 of 19 items passed, 0 s
    SIGNOFF PASS bigfork_ilf_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==================== ======= ===============================================================
Check                Result  Figures
==================== ======= ===============================================================
frozen               pass    12 of 12: ports, placement, base layers, pins, pin order and
                             outline unchanged, M7 to M9 and V6 to V8 unchanged;
                             cells_added, cells_removed, cells_moved, cells_resized 0,
                             nets_rerouted 51
slack                pass    54 of 54; setup +54.4 ps (func SS, ``fsw_ready`` into
                             ``u_output.pictures_started[3]``), hold +6.8 ps (func FF, the
                             base's input port path ``side_data[29]``)
equiv, rtl           pass    the ECO's final netlist against the patched synthesized netlist
                             and the patched RTL
bench, gatesim       pass    the patched bench's twelve runs on the patched RTL, and 24 of 24
                             on the patched synthesized and the ECO's final netlist
coverage, mutants    pass    99.9% lines, 98.8% branches; 27 of 30 and 18 of 20 caught
goals                pass    19 of 19: the four cell counts 0, 51 nets rerouted (51), setup and
                             hold at least 0, power 118.45 mW (119.5), register clock latency
                             299.4 ps (350) and skew 28.4 ps (80), the cycle counts
power, ir            pass    118.45 mW; static drop 0.85%; estimates, typical-only macro views
routing, drc, lvs    pass    no router violation; DRC and LVS pass
==================== ======= ===============================================================

The run wrote the ECO's figures to ``runs/signoff.csv`` for the first time, so the record
check was not applicable. Against the base (run 009), setup moved from +54.8 to +54.4 ps and
hold from +7.4 to +6.8 ps, both on paths that the ECO does not touch; the cause of these moves
was not traced. Power is 118.45 mW in both.
