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
005  9883a14 ECO on routed design  func/bist +28.5   0       +9.2 FF  0 [#]_   0     -             -
005b d1b0bb1 ECO on routed design  func/bist +49.1   0       +13.7 FF 0 [#]_   0     -             -
006  5c2d7d1 ECO on routed design  func/bist +33.9   0       +9.8 FF  0 [#]_   0     114,720       17,327
1.0  7d844b7 ECO on routed design  func/bist +33.9   0       +9.8 FF  0 [#]_   0     114,720       17,327
008  ad96ea2 ECO on routed design  func/bist +32.0   0       +15.7 FF 0 [#]_   0     93,344        15,474
1.1  a01df3a ECO on routed design  func/bist +32.0   0       +15.7 FF 0 [#]_   0     93,344        15,474
009  c6b3cf2 ECO on routed design  func/bist +23.0   0       +10.2 FF -  [#]_   0     86,370        14,808
010  5cd6c68 ECO on routed design  func/bist +23.6   0       +16.4 FF 0 [#]_   0     81,947        -
011  9c5b044 ECO on routed design  func/bist +85.7   0       +9.4 FF  0 [#]_   0     79,492        14,446
1.2  6268ec6 ECO on routed design  func/bist +85.7   0       +9.6 FF  0 [#]_   0     79,499        14,446
013  69146fa ECO on routed design  func/bist +50.2   0       +8.3 FF  0 [#]_   0     81,078        14,616
1.3  697e5ea metal-only ECO        func/bist +54.4   0       +6.8 FF  0 [#]_   0     81,078        14,616
==== ======= ===================== ========= ======= ======= ======== ======== ===== ============= ===========

.. [#] 429 gcell edges over a 25% reserve, all with free tracks.
.. [#] 300 gcell edges over the reserve after repair, all with free tracks.
.. [#] 2,144 gcell edges over the reserve after repair, all with free tracks.
.. [#] 2,307 gcell edges over the reserve after repair, all with free tracks; the cell
   area counts taps, without fill.
.. [#] The release build, from an empty build folder: synthesis, the final DEF and the
   final netlist are byte for byte those of signoff run 003's layout (391b637).
.. [#] Release 1.1, the register banks behind clock gates: 1,799 gcell edges over the
   reserve after repair, all with free tracks; sign-off run 005 at 39d611f rebuilt this
   layout byte for byte.
.. [#] The release run of 1.1 (signoff_006), from an empty build folder: the layout of run
   008 byte for byte.
.. [#] The hold settings of release 1.2 on the 1.1 placement and chains, from the tree
   stage on; the overflow of this build was not kept.
.. [#] The chains stitched by leaf on the 1.1 placement with 1.1's hold settings: 2,792
   gcell edges over the reserve after repair, all with free tracks; the cell area was not
   read.
.. [#] Release 1.2 with every change: 2,142 gcell edges over the reserve after repair, all
   with free tracks. Hold is the flow's final report in the modes' constraints.
.. [#] The release run of 1.2 (signoff_008), from an empty build folder: run 011's layout
   with the ECO's slew margin, byte for byte that of sign-off run 007.
.. [#] The 1.3 base with 134 spare clusters, in a build seeded with 1.2's databases up to the
   stitch: 2,133 gcell edges over the reserve after repair, all with free tracks.
.. [#] The release run of 1.3 (signoff_012), from an empty build folder: the base of run 013
   and the ECO of run 014 byte for byte. Slack and hold are sign-off's, on the ECO's layout;
   overflow is that of run 013's base, which the ECO routes on without a global route.

- 001_first_synthesis.rst: the first full synthesis and placement, and the synthesis
  settings that closed placed timing (runs 001 and 002).
- 003_row_stores.rst: the row stores moved into spare memory words (run 003).
- 004_first_route.rst: clock tree, routing and ECO, the clock figures (run 004).
- signoff_001.rst: the first whole sign-off run on run 004's layout.
- 005_clock_tree.rst: the tree's structure and Vt, the west-column gap and the outline's
  rule (runs 005 and 005b, on the RTL of db8b004).
- 006_freeze.rst: the frozen RTL in the fixed outline (run 006).
- signoff_002.rst: the second whole sign-off run, on run 006's layout.
- signoff_003.rst: the third whole run, with the pending list cleared: SIGNOFF PASS.
- 007_final_reports.rst: memory paths, cell accounting and congestion of the final
  layout, read again without a change.
- signoff_004.rst: the release run of 1.0.
- 008_clock_gating.rst: release 1.1, the register banks behind clock gates: the enable
  budget from the 1.0 layout, the gated tree, timing, cells, memory paths and equivalence.
- signoff_005.rst: the first whole run of 1.1, with its figures recorded: SIGNOFF PASS.
- signoff_006.rst: the release run of 1.1: SIGNOFF PASS.
- 009_hold_repair.rst: release 1.2, the hold cell and the hold margins from the measured
  drift, on the 1.1 placement.
- 010_chains_by_leaf.rst: the chains stitched again by clock leaf, on the 1.1 placement
  with 1.1's hold settings.
- 011_scan_enable.rst: ``scan_en`` timed in ``shift``, the scan-enable tree, and the
  release 1.2 layout with all of it together.
- 012_repair_buffers.rst: the repair buffers of 1.1 and 1.2 by stage and cause.
- signoff_007.rst: the whole run of 1.2 with its figures recorded: SIGNOFF PASS.
- signoff_008.rst: the release run of 1.2: SIGNOFF PASS.
- 013_spare_cells.rst: release 1.3, spare clusters in the base layout and how each check
  treats an unused and a used spare.
- 014_eco_deblock_off.rst: release 1.3's ECO, ``DEBLOCK_OFF`` on the base's spares: the
  mapping, the held-wire route of the 51 nets, the frozen figures, timing and checks.
- signoff_009.rst: the whole run of the 1.3 base with its figures recorded.
- signoff_010.rst: the whole run of the ECO under its own configuration, recorded.
- signoff_011.rst: the whole sign-off of both configurations in one call from an empty build,
  recorded; the layouts and figures of runs 009 and 010 byte for byte, and the ECO's moves of
  setup and hold traced.
- signoff_012.rst: the release run of 1.3: SIGNOFF PASS for the base and the ECO.
