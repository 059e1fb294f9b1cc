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

==================== ============== =========================
Figure               1.1 (run 005)  run 010
==================== ============== =========================
chain lengths        1,799 to 1,800 1,799 to 1,800
leaves per chain     93 to 218      70 to 124
leaf crossings       17,499         1,129
leaves entered again 15,752         7 (6 flops that repair
                                    handed to a sibling leaf)
chain wire           50,970 um      70,113 um
longest hop          122.7 um       94.9 um
farthest end         376.4 um       172.3 um
==================== ============== =========================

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

By chain, release 1.1 (``make chain-report`` on the run 005 layout)::

    chain  flops leaves crossings reentries   wire um  longest  in um out um
        0   1799     93      1596      1504      2929     32.2   27.0  185.4
        1   1800    160      1425      1266      4408     20.9   82.4  124.0
        2   1800    140      1339      1200      5005    122.7  109.4  101.8
        3   1800    154      1509      1356      4881     62.9  130.5   70.4
        4   1799    149      1336      1188      5817     26.4  165.6   30.9
        5   1800    137      1425      1289      5001     23.0  196.5   13.1
        6   1800    137      1333      1197      4272     39.4  229.2   20.7
        7   1800    157      1348      1192      4054     22.7  227.2   17.9
        8   1800    126      1495      1370      3591    102.0  268.0  158.9
        9   1800     98      1598      1501      3119      9.8  376.4  171.4
       10   1800    218      1669      1452      3716     78.3   60.8  161.9
       11   1800    190      1426      1237      4177     23.0   62.5  144.3
      all  21598   1759     17499     15752     50970

and release 1.2 (the layout of run 011 and sign-off 007, with every change of the release)::

    chain  flops leaves crossings reentries   wire um  longest  in um out um
        0   1799     85        84         0      6843     47.7   18.7  135.0
        1   1800     95        94         0      6554     52.5   94.9   77.7
        2   1800     87        86         0      6525     53.6   98.2   84.4
        3   1800     83        82         0      5522     36.8   95.4   81.5
        4   1799     93        92         0      6247     48.9  121.3   44.6
        5   1800     93        92         0      6867     48.0  145.8   35.4
        6   1800     71        70         0      5368     88.4  127.1   23.8
        7   1800     73        72         0      5809     79.2  133.0   26.5
        8   1800     77        76         0      5675     85.5  160.2   33.8
        9   1800     89        88         0      6121     91.1  157.0   14.3
       10   1800     84        83         0      7109     32.7  105.6  120.6
       11   1800     79        78         0      7410     32.3  124.0   78.0
      all  21598   1009       997         0     76049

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
