Sign-off 009: the 1.3 base recorded
===================================

The whole run of release 1.3's base, 1.2 with the spare clusters of run 013, by ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` at commit 250594e from an empty build folder. It took
78.2 minutes in all (4,689 s). The base's layout came out byte for byte as the development build
of run 013 (the same ``final.def`` and chain file), which the ECO of run 014 was made on. At
this commit ``make signoff`` covered the base alone; the ECO's configuration was signed off on
this build afterwards (``runs/signoff_010.rst``).

The project's checks ran first, and all of them passed:

==================== =============================================================
Check                Result
==================== =============================================================
gate-table           ``doc/clock_gates.rst`` as generated
equiv-*              synthesized, placed and final netlists equivalent to the RTL;
                     each refusal not equivalent
clock-check          insertion 334.2 ps, skew 30.7 ps, 74 taps within 9.2 ps, slew
                     50.2, 46.2 and 45.2 ps at SS, TT and FF, gate outputs 39.5 ps;
                     134 spare flop clocks held; its refusals, the untied spare among
                     them
check-layout         every floorplan and scan target; 134 complete clusters, every
                     functional cell within 27.1 um of one, 195.4 um2 of spares
                     (1.34%); 134 spare flops held, 21,598 flops on chains, 997 leaf
                     crossings, every chain enters each leaf once
scan-shift           3,616 cycles through all twelve chains; both refusals
scan-patterns        the committed bank-mux patterns equal a fresh generation
scan-bankmux         40 patterns, 31,940 bits; 334 mismatches with a select forced
xcheck               no control output unknown after reset, RTL and netlist
cell-count           81,078 routed cells (84,000), 968 hold cells (5,000), 663
                     scan-enable cells (1,000), 1,876 of 1,876 spares found, 0 in use
check-spares-refuses a copy without the nearest cluster fails the distance rule at
                     44.3 um, a spare flop with its clock untied fails coverage
==================== =============================================================

The sign-off command's verdict::

    PASS  slack        54 of 54 items passed, 1656 s
    PASS  electrical   19 of 19 items passed, 1651 s
    PASS  power        3 of 3 items passed, 1642 s
    PASS  ir           2 of 2 items passed, 2306 s
    PASS  routing      6 of 6 items passed, 3449 s
    PASS  goals        19 of 19 items passed, 0 s
    SIGNOFF PASS bigfork_ilf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================== ======= ===============================================================
Check                Result  Figures
==================== ======= ===============================================================
slack                pass    54 of 54; setup +54.8 ps (func SS), hold +7.4 ps (func FF, input
                             port path ``side_data[29]`` into ``u_side.data_port[29]``)
bench, gatesim       pass    12 runs; 24 of 24 on the synthesized and final netlists
coverage, mutants    pass    99.9% lines, 98.8% branches; 27 of 30 and 18 of 20 caught
goals                pass    19 of 19: cell area 14,615.6 um2 (14,800), power 118.45 mW
                             (119.5), logic 20.12 mW (21.2), register clock latency 299.4 ps
                             (350) and skew 28.4 ps (80), 66,011 synthesized cells, the cycle
                             counts, slack at least 0, die 83,416.3 um2
power, ir            pass    118.45 mW; static drop 0.85% (5.33 mV); estimates, typical-only
                             macro views
routing, drc, lvs    pass    no router violation; DRC and LVS pass
==================== ======= ===============================================================

The run wrote its figures to ``runs/signoff.csv``: cell area 14,446.5 to 14,615.6 um2, power
118.7 to 118.45 mW, logic power 20.35 to 20.12 mW, setup +89.2 to +54.8 ps, hold +7.6 to +7.4
ps. The record check was therefore not applicable. Setup fell by the clock skew between the
worst path's ends, not by its logic (run 013).

Power by class (``make power-classes``), against release 1.2 (run 007):

========================== ========== ==========
Class                      1.2        1.3 base
========================== ========== ==========
macros                     98.33 mW   98.33 mW
flops                      6.02 mW    6.02 mW
clock tree with gates      6.99 mW    7.02 mW
buffers and inverters      4.20 mW    4.20 mW
other logic                3.14 mW    2.89 mW
logic, all but the macros  20.35 mW   20.12 mW
========================== ========== ==========
