Sign-off 005: release 1.1 recorded
==================================

The first whole run of release 1.1, by ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=10`` at commit 39d611f from an empty build folder. It rebuilt run 008's layout
byte for byte (synthesis, final DEF, final netlist and chain report) and took 77.6 minutes in
all, 3,710 s of them in the sign-off command. The clock gates cut the power check's time from
5,112 s in 1.0 to 1,813 s.

The project's checks ran first and passed:

==================== =============================================================
Check                Result
==================== =============================================================
gate-table           ``doc/clock_gates.rst`` as generated: 143 gates, 17,682 flops
equiv-synth          equivalent, 24 s; its refusal not equivalent, 122 s
equiv-placed         equivalent, 23 s; its refusal not equivalent, 152 s
equiv-final          the placed netlist against the RTL, then the final netlist against
                     the placed one register by register: equivalent, 3 s; the refusal
                     names ``reg_ack`` and ends open (exit 2), as it must
clock-check          insertion 325.3 ps, skew 34.2 ps, 84 taps within 10.9 ps, slew
                     52.7 ps at SS and 44.3 ps at TT, gate outputs 39.4 ps; fails
                     at a 5 ps skew limit and at a 10 ps gate-slew limit
check-vt             SLVT 8.1% of 93,344 cells
check-layout         every floorplan and scan target; ``scan_en`` reaches 21,598 flops
                     and 394 bank-gate copies, ``test_mode`` the 2 BIST-gate copies
scan-shift           3,616 cycles through all twelve chains
scan-patterns        the committed bank-mux patterns equal a fresh generation
scan-bankmux         40 patterns, 31,940 bits; 334 mismatches with a select forced
xcheck               no control output unknown after reset, RTL and netlist
==================== =============================================================

The sign-off command's verdict::

    PASS  power        3 of 3 items passed, 1813 s
    PASS  routing      6 of 6 items passed, 3710 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS bigfork_ilf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================== ======= ===============================================================
Check                Result  Figures
==================== ======= ===============================================================
slack                pass    54 of 54; setup +34.3 ps, hold +15.1 ps
bench, gatesim       pass    12 runs; the bist run's 28 fault sessions on the synthesized and
                             final netlists, 24 of 24 items
coverage, mutants    pass    99.9% lines, 98.8% branches; 27 of 30 and 18 of 20 caught
goals                pass    14 of 14: synthesized cells 66,014 (82,000), power 119.5 mW
                             (125.0), logic 21.2 mW (26.5), 96,623 cycles and 3,840 units,
                             5,139 BIST cycles, slack at least 0, die 83,416.3 um2 (83,417)
power, ir            pass    119.5 mW; static drop 0.85% (5.3 mV); estimates, typical-only
                             macro views
routing, drc, lvs    pass    no router violation; DRC and LVS pass
==================== ======= ===============================================================

The run wrote its figures to ``runs/signoff.csv``: synthesized cells 94,712 to 66,014, cell
area 17,120.2 to 15,473.7 um2, power 138.4 to 119.5 mW, setup +36.5 to +34.3 ps and hold
+8.7 to +15.1 ps, and the new logic power of 21.2 mW. The record check was therefore not
applicable.

Power by class (``make power-classes``), against the 1.0 release run:

====================== ======== ========
Class                  1.0 mW   1.1 mW
====================== ======== ========
macros                 98.31    98.32
flops                  20.36    5.97
clock tree with gates  10.95    7.33
buffers and inverters  5.58     5.04
other logic            3.08     2.89
hold muxes             0.09     0.00
total                  138.37   119.54
====================== ======== ========

The gated banks' enables are high in 3.77% of the workload's cycles, weighted by flops
(``make gate-duty``). The busiest are the lane registers of the deblocking core (32.8%),
the SAO cell rows (24.6%) and the output registers (24.1%).

Mutant survivors
----------------

Two control mutants survived that 1.0's draws did not pick: ``write_slot == 2'd2`` stuck at
1 in the line buffer's ``held_load`` and ``first`` inverted in ``left_store_load``. Neither
changes an output (``tb/README.rst``), and the bench is held fixed for this release, so both
stand in ``signoff/pending`` with the three survivors of the full draw that 1.0 had too.

Not run
-------

The release run of 1.1 (``--release`` at the release commit from an empty build folder)
comes after this record.
