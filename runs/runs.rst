Runs
====

One row for each run of the flow that decided something. Figures are at SS with scan
flops, derates and 30 ps of uncertainty, on an ideal clock (no tree yet). Stages not
reached are marked "-".

==== ======= ===================== ========= ======= ======= ======== ======== ===== ============= ===========
Run  Commit  Stage reached         Mode      WNS ps  TNS ps  Hold ps  Overflow DRC   Cells         Cell um2
==== ======= ===================== ========= ======= ======= ======== ======== ===== ============= ===========
001  e0bb9a3 detailed placement    func/bist -168    n/a     n/a      -        -     141,544       21,492
002  e0bb9a3 detailed placement    func/bist +39.1   0       -8.3     -        -     141,544       21,492
003  6666b3a detailed placement    func/bist +43.4   0       -4.9     -        -     92,610        13,725
==== ======= ===================== ========= ======= ======= ======== ======== ===== ============= ===========

- 001_first_synthesis.rst: the first full synthesis and placement, and the synthesis
  settings that closed placed timing (runs 001 and 002).
- 003_row_stores.rst: the row stores moved into spare memory words (run 003).
