Sign-off 003: whole run with the pending list cleared
=====================================================

The third whole run, by ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` at commit
391b637, on the layout of run 006 with the corrected ECO (the finish stage's SPEF read
instead of a new extraction). It took 6,358 s at ``-j 10``. The project's checks ran first
and passed: clock insertion 310.2 ps, skew 22.8 ps, 50 taps within 6.2 ps, slew 52.3 ps;
SLVT 6.9% of 114,720 cells; floorplan and scan targets on the final DEF; scan shift
through all twelve chains; the four-state reset check. ``make signoff`` exited 0.

::

    SIGNOFF PASS bigfork_ilf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

==================== ======= ===============================================================
Check                Result  Figures
==================== ======= ===============================================================
slack                pass    54 of 54; setup +36.5 ps, hold +8.7 ps
clocks, electrical   pass    15 of 15, 19 of 19
power, ir            pass    138.4 mW; static drop 0.86% (5.4 mV); estimates, typical-only
                             macro views
routing              pass    6 of 6; no router violation
goals                pass    cycles per unit 25.16 (limit 32), BIST 5,139 cycles
every other check    pass    as in ``signoff_002.rst``
==================== ======= ===============================================================

``record`` was not applicable, since ``--record`` wrote the figures to ``runs/signoff.csv``
instead of comparing them. Setup and hold moved by 0.1 and 0.15 ps from run 002, which the
nine restored router patches explain.
