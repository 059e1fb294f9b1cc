Runs
====

One row for each run of the flow that decided something. Figures are at SS with scan
flops, derates and 30 ps of uncertainty, on an ideal clock up to run 003 and on the built tree with extracted parasitics after. Stages not
reached are marked "-".

==== ======= ===================== ========= ======= ======= ======== ======== ===== ============= ===========
Run  Commit  Stage reached         Mode      WNS ps  TNS ps  Hold ps  Overflow DRC   Cells         Cell um2
==== ======= ===================== ========= ======= ======= ======== ======== ===== ============= ===========
001  e0bb9a3 detailed placement    func/bist -168    n/a     n/a      -        -     141,544       21,492
002  e0bb9a3 detailed placement    func/bist +39.1   0       -8.3     -        -     141,544       21,492
003  6666b3a detailed placement    func/bist +43.4   0       -4.9     -        -     92,610        13,725
004  bd2c828 ECO on routed design  func/bist +33.4   0       +13.9 FF 0 [#]_   2     114,637       -
==== ======= ===================== ========= ======= ======= ======== ======== ===== ============= ===========

.. [#] 429 gcell edges over a 25% reserve, all with free tracks.

- 001_first_synthesis.rst: the first full synthesis and placement, and the synthesis
  settings that closed placed timing (runs 001 and 002).
- 003_row_stores.rst: the row stores moved into spare memory words (run 003).
- 004_first_route.rst: clock tree, routing and ECO, the clock figures (run 004).
- signoff_001.rst: the first whole sign-off run on run 004's layout.
