Sign-off 002: whole run on run 006's layout
===========================================

The second whole run of the sign-off command, with ``--record``, started by ``make signoff``
at commit 5c2d7d1 on run 006's layout. It took 8,313 s at ``-j 6``. The project's checks ran
first and passed: clock, SLVT share, floorplan and scan targets on the final DEF, scan shift
through all twelve chains and the four-state reset check.

The result was ``SIGNOFF FAIL``, with 27 checks passed and two failed. Both failures are
the pending list itself::

    FAIL  routing      6 of 7 items passed, 8313 s
            fail pending/*: nothing fails under the pending row bigfork_ilf:routing: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row bigfork_ilf:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bigfork_ilf (not signed off): 27 passed; failed: routing, record; not
    applicable: frozen, antenna, rebuilt, levels, faults

The rows named the two router violations of run 004 and the missing record file. The
west-column gap removed the first, and this run wrote the second. The row for the
project's clock insertion check was stale as well (310.2 ps against 350). The three rows
were removed.

==================== ======= ===============================================================
Check                Result  Lines from the report
==================== ======= ===============================================================
lock, size, design   pass
structure            pass    7 of 7
coverage             pass    lines 99.7%, branches 98.8%
bench, gatesim       pass    15 of 15, 24 of 24
equiv, rtl           pass    rtl: 539 of 67,743 compare points rest on 20,000 random cycles
mutants              pass    90.0% and 90.0%; survivors 2, 9 and 20, listed in the bench notes
lvs, drc             pass    DRC on 173 of 861 windows; LVS traces metal to the cells' pins
placement, grid      pass
macros               pass    15 of 15
parasitics, corners  pass
electrical           pass    19 of 19, every switching input behind a buffer
slack                pass    54 of 54; setup +36.6 ps, hold +8.8 ps
power, ir            pass    138.4 mW in the workload, 98.3 mW of it macros; static drop
                             0.86% (5.4 mV); estimates, with typical-only macro views
exceptions, clocks   pass
constrained, sdc     pass
crossings            pass    shift mode only shifts chains and was not searched
routing              fail    pending row only; 6 of 6 routing items pass
goals                pass    cycles per unit 25.16 (limit 32), BIST 5,139 cycles
record               fail    pending row only; figures written
==================== ======= ===============================================================

The ECO of run 006 had extracted parasitics in its own session, which drops the router's
patches, and its DEF lacked nine of them. The routing check still passed on it. The flow
was corrected after this run (commit 37ea0cb), which changes only those patches, and the
next whole run is on the corrected layout.
