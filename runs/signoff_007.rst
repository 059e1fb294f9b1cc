Sign-off 007: release 1.2 recorded
==================================

The whole run of release 1.2, by ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` at
commit adf8624 from an empty build folder. It rebuilt the layout of run 011 with the ECO's
slew margin (``runs/011_scan_enable.rst``), byte for byte the layout that the ECO change was
tried on, and took 85.9 minutes in all, 4,035 s of them in the sign-off command.

A first run at 9c5b044 was stopped after the sign-off command's electrical check failed:
``slew/func/SS: 2 pins over; worst u_window.u_sequencer.record[62]$_DFF_P_/SI 0.3247 ns (at
most 0.32)``. Every other check it had reached passed (power, slack, IR, DRC, LVS, the bench,
gate simulation, coverage and mutants among them). The ECO now keeps slews 5% under the limit.

The project's checks ran first:

==================== =============================================================
Check                Result
==================== =============================================================
gate-table           ``doc/clock_gates.rst`` as generated: 143 gates, 17,682 flops
equiv-*              synthesized, placed and final netlists equivalent to the RTL;
                     each refusal not equivalent (the final one names ``reg_ack``)
clock-check          insertion 334.4 ps, skew 38.9 ps, 71 taps within 12.1 ps, slew
                     57.9 ps at SS, 55.0 ps at TT, 55.6 ps at FF; its three refusals
check-vt             SLVT 7.9% of 79,499 cells
check-layout         every floorplan and scan target; 997 leaf crossings, every
                     chain enters each leaf once, ends within 160 um, hops within
                     91.5 um; its refusal fails on a swapped pair
scan-shift           3,616 cycles through all twelve chains, ``scan_en`` through one
                     capture transition with no protocol violation; both refusals
test-pins-refuses    refuses a shift constraint that holds ``scan_en``
scan-patterns        the committed bank-mux patterns equal a fresh generation
scan-bankmux         40 patterns, 31,940 bits; 334 mismatches with a select forced
xcheck               no control output unknown after reset, RTL and netlist
cell-count           79,499 routed cells (84,000), 1,106 hold cells (5,000), 663
                     scan-enable cells (1,000)
cell-count-refuses   failed: it read ``6_detail_place.v``, which an empty build no
                     longer makes before it; it now reads the synthesized netlist
                     (597eb7d) and refuses as it must
chain-report         per chain in ``runs/010_chains_by_leaf.rst``
==================== =============================================================

The sign-off command's verdict::

    PASS  electrical   19 of 19 items passed, 1871 s
    PASS  slack        54 of 54 items passed, 1878 s
    PASS  power        3 of 3 items passed, 1951 s
    PASS  ir           2 of 2 items passed, 2786 s
    PASS  sdc          29 of 29 items passed, 3119 s
    PASS  routing      6 of 6 items passed, 4035 s
    PASS  goals        19 of 19 items passed, 0 s
    SIGNOFF PASS bigfork_ilf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================== ======= ===============================================================
Check                Result  Figures
==================== ======= ===============================================================
slack                pass    54 of 54; setup +89.2 ps, hold +7.6 ps; ``scan_en`` timed in
                             ``shift`` (161,393 ends timed against 139,468 in 1.1)
electrical           pass    19 of 19, after the first attempt's slew failure
bench, gatesim       pass    12 runs; the bist run's 28 fault sessions on the synthesized and
                             final netlists, 24 of 24 items
coverage, mutants    pass    99.9% lines, 98.8% branches; 26 of 30 and 18 of 20 caught
goals                pass    19 of 19: cell area 14,446.5 um2 (14,800), power 118.7 mW (119.5),
                             logic 20.35 mW (21.2), register clock latency 292.7 ps (350) and
                             skew 32.5 ps (80), 66,011 synthesized cells, the cycle counts,
                             slack at least 0, die 83,416.3 um2
power, ir            pass    118.7 mW; static drop 0.84% (5.3 mV); estimates, typical-only
                             macro views
routing, drc, lvs    pass    no router violation; DRC and LVS pass
==================== ======= ===============================================================

The run wrote its figures to ``runs/signoff.csv``: cell area 15,473.7 to 14,446.5 um2, power
119.5 to 118.7 mW, logic power 21.2 to 20.35 mW, setup +34.3 to +89.2 ps, hold +15.1 to +7.6
ps, timed ends 139,468 to 161,393 and exceptions 7 to 6 (``scan_en`` no longer a case constant
in ``shift``). The record check was therefore not applicable. The worst hold is on an input
port path (``rec_data[26]`` into ``u_input.data_port[26]``, +7.6 ps at FF in every mode), where
the modes' port reference lies a few ps from the flow's own, in which the ECO met its 10 ps
(run 011).

Power by class (``make power-classes``), against release 1.1 (run 005):

============================== ============ ============
Class                          1.1          1.2
============================== ============ ============
macros                         98.32 mW     98.33 mW
flops                          5.97 mW      6.02 mW
clock tree with gates          7.33 mW      6.99 mW
buffers and inverters          5.04 mW      4.20 mW
other logic                    2.89 mW      3.14 mW
hold muxes                     0.00 mW      0.00 mW
total                          119.5 mW     118.7 mW
============================== ============ ============

What was not run here: the hand-off views were built and checked on the same layout with
``make handoff`` (all items pass, seven sessions of 12 to 15 s); the release run follows.
