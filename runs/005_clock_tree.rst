Run 005: clock tree, west-column gap and the outline's rule
===========================================================

Run 004 left the clock insertion at 360.0 ps against the 350 ps budget and two router
violations where the west-column macros abut. This record covers the trials at the
tree stage that chose the tree's structure, and two routed runs on the RTL of db8b004.

Tree trials
-----------

The trials ran the tree stage alone on the placed layout of run 004's floorplan, with
scripts that were not committed in these forms. Figures are the project's clock check
on the tree stage's database, at SS with the placement estimate, which read 15 ps above
the extracted figure in run 004.

================================================ ========== ========= ======= ==========
Tree                                             Tree cells Insertion Skew    Worst slew
================================================ ========== ========= ======= ==========
four own taps, one H from the root, LVT          721        448.7 ps  38.6 ps 102.1 ps
two own taps, LVT                                692        425.9 ps  41.5 ps 62.7 ps
two own taps, SLVT below them                    685        387.2 ps  31.8 ps 63.1 ps
two own taps, every cell SLVT                    685        358.2 ps  31.7 ps 61.3 ps
builder from the middle, every cell SLVT         515        322.3 ps  16.2 ps 60.9 ps
builder from the middle, LVT spine, SLVT below   514        329.7 ps  13.9 ps 63.2 ps
================================================ ========== ========= ======= ==========

Own taps below the root cost a stage. The builder starts each tap's tree with a buffer
of its own and still grows three branch levels under a half of the band, as many as it
grows under the whole band. With the root's four-armed H (about 340 um of wire) the
taps also saw 102 ps of slew. Looser capacitance limits for the builder's cells (0.2 of
their limit instead of 0.05) and a longer distance between its buffers took a third of
the tree's cells but no time off the insertion.

The builder's own levels from the middle are of equal depth: the clock check finds 51
taps, every one seven cells from the clock pin, within 9.4 ps of each other. The last
row was taken, keeping the plan's LVT spine and SLVT below it. The spine's slew of
63 ps is an estimate on M5 resistance. Routed on M6 and M7 it reads 52 ps or less.

Routed runs
-----------

The three west-column macros were moved two halos apart, and ``clk`` was placed on an
M5 track inside the die edge by the floorplan (before, the tree stage moved it).

Run 005 kept run 004's outline. Run 005b computed the outline by the specification's
rule: the cells, with every flop at its scan twin's size, and the macros at 52%. The
earlier rule also counted the macro halos as cells and took the flops at their plain
size, which made the core 17% larger than 52% asks.

======================= ================ ================ ================
Figure                  Run 004          Run 005          Run 005b
======================= ================ ================ ================
core (um)               432.4 x 216.0    432.4 x 216.0    402.2 x 200.9
router violations       2                0                0
func/bist SS setup      +33.4 ps         +28.5 ps         +49.1 ps
FF hold                 +13.9 ps         +9.2 ps          +13.7 ps
clock insertion         360.0 ps         311.8 ps         329.4 ps
clock skew              30.5 ps          25.1 ps          25.5 ps
tap spread              -                13.1 ps, 51 taps 10.3 ps, 58 taps
worst clock-pin slew    54.0 ps          51.8 ps          49.1 ps
======================= ================ ================ ================

In the smaller core the builder grew one level more (taps eight cells deep), which
gave back 18 ps of the gain, still 21 ps inside the budget. Global routing showed 2,144
gcell edges over the 25% reserve against 300, all with free tracks, and the tightest
area asked for 114% of what detailed routing fills with ease. Detailed routing left no
violation.
