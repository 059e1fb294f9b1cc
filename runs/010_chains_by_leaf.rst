Run 010: scan chains stitched by clock leaf
===========================================

In release 1.1 the chains were ordered by position at the stitch stage, before any flop had a
clock leaf, so most chain neighbours hung on different leaves. Wherever the capturing leaf was
the later one, the shift path from ``QN`` to ``SI`` needed a hold buffer: 7,720 ends missed
hold at the tree stage, most of them ``SI`` pins, and 8,498 hold buffers went in there.

Run 010 restitches the chains in the tree stage, once the leaves exist
(``flow/scan_restitch.tcl``, described in the plan's Test section), on the release 1.1
placement with 1.1's hold settings, so that only the chain order differs. It was built from
the tree stage to GDS at 4 threads.

The stage reports::

    scan_restitch: chains of 1799 to 1800 flops, 1120 leaf crossings (51 into a leaf over 5 ps later,
    15.1 ps at most), 71780 um of chain wire, ends within 172 um of their pins, longest hop 94.0 um,
    41 buffers and inverters removed
    [INFO RSZ-0046] Found 774 endpoints with hold violations.

``make chain-report`` on both final layouts:

=================== ====================== ======================
Figure              1.1 (run 005)          run 010
=================== ====================== ======================
chain lengths       1,799 to 1,800         1,799 to 1,800
leaves per chain    93 to 218              70 to 124
leaf crossings      17,499                 1,129
leaves entered again 15,752                7 (6 flops that repair
                                           handed to a sibling leaf)
chain wire          50,970 um              70,113 um
longest hop         122.7 um               94.9 um
farthest end        376.4 um               172.3 um
=================== ====================== ======================

======================================= ================= ================
Figure (``make cell-count``, flow)      1.1               run 010
======================================= ================= ================
hold violations at the tree stage       7,720             774
hold buffers: tree, global route, ECO   8,498, 1,435,     1,619, 400, 519
                                        2,625
hold buffers in all                     12,563            2,543
routed cells                            93,344            81,947
worst setup, hold after the ECO         +32.0, +15.7 ps   +23.6, +16.4 ps
router violations                       0                 0
======================================= ================= ================

The chains carry 38% more wire, because the flops of one leaf lie among those of other leaves,
and the global routes after repair had 2,792 gcell edges over the reserve against 1,799, all
with free tracks. The old release 1.1 layout fails the new leaf rule of the layout check with
1,556 leaves entered again; ``make check-layout-refuses`` trades two flops' links in a copy of
the final DEF and fails with ``FAIL scan/leaf_runs 2 leaves entered again``.

Repair's last setup step in the tree stage moved six flops to a sibling leaf of the same gate
copy after the restitch ("6 registers changed their clock net"), so the leaf rule accepts up
to 24 flops handed to a sibling leaf. Scan shift and the regenerated bank-mux patterns passed
on the final netlist, and the final netlist was proved equal to the placed one.

Run 011 combines this order with the hold settings of run 009 and the scan-enable tree.
