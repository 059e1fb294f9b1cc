Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements
and the plan, and a second time later on the same terms. Each finding below is a case
that failed on the plan as it stood, with the fix now in the specification and the
test or run that covers it. Bench runs are named by their plusargs (``+test=NAME``)
and cases by their folder under ``tests/cases``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Nothing marks a picture's start or its last CTU row; an 8K picture's last CTU row has 12 unit rows
     - serious
     - Height register, first-CTU flag, flush steps at the last unit row and column, input dropped after reset until a first-CTU header
     - ``two_pict``, ``sizes``, ``+test=reset``
   * - R2
     - Edge decision unlike AVS3: inner intra edges, one picture in both lists, coded flags grading
     - serious
     - Per-half coding-unit and transform flags, picture identities per list, AVS3 grading; coded flags carried and unused
     - ``grading``
   * - R3
     - Held rows are offset long after their CTU's header, with parameters stored nowhere
     - serious
     - Superseded by S1: held rows take the parameters of the CTU below, which is the current CTU when they are offset; the spare chroma words stay unused
     - ``sao_rows``
   * - R4
     - AVS3 shifts SAO regions by 4 samples, and a fifth stored row does not fit the macros
     - serious
     - Superseded by S1: shifted regions without a fifth row, through a stored sign and the second header beat
     - ``sao_rows``
   * - R5
     - A serial clock trunk puts 140 to 190 ps between its taps
     - serious
     - Unloaded spine to the middle of the band, then a tree of equal depth to the taps; the cells below the spine are SLVT (see U3)
     - clock check, run 006: 6.2 ps spread over 50 taps, skew 22.8 ps
   * - R6
     - Macro clock pins 84 um up a halo channel: 115 ps of slew
     - serious
     - Face-to-face pairs in S and FS; leaves at the channel mouths on double-spaced wires (ASAP7 allows no double width)
     - orientation in ``flow/check_floorplan.py``; clock check, run 006: 52.3 ps worst clock-pin slew
   * - R7
     - Sign-off's clock figures count registers only
     - serious
     - Own script over every flop and macro clock pin that fails ``make signoff`` when over
     - ``scripts/clock_check.tcl``, seen to fail on a 5 ps skew limit; run 006: 310.2 ps insertion
   * - R8
     - Three lanes leave no room for stalls
     - serious
     - ``LANES`` chosen from measured cycles per unit, stalls included, against 32
     - ``+test=workload``
   * - R9
     - ``cells = 100000`` passes 150,000 cells
     - moderate
     - Kept; the README compares the count with 50,000
     - first synthesis in ``runs/``
   * - R10
     - IR drop judged at the typical corner
     - moderate
     - ``power.corner = "SS"`` in the limits
     - ``signoff run --only power,ir`` (not run yet)
   * - R11
     - Back-to-back pairs put pin edges against the core's edges
     - moderate
     - Face-to-face pairs, small macros in the band
     - ``flow/check_floorplan.py``
   * - R12
     - Column 123's SAO needs column 124, which is final only in the next CTU
     - moderate
     - Column store carries luma columns 123 to 127 and chroma 59 to 63
     - ``ctu_edges``
   * - R13
     - The next CTU needs the last segment's grades and line-buffer words that the previous window overwrote
     - moderate
     - Grades and records kept for the successor; the shared line-buffer word held in a register
     - ``ctu_edges``
   * - R14
     - SAO with 1-sample ports needs 128 reads per unit for EO 90
     - moderate
     - SAO lanes fed from the deblocked region registers
     - ``ctu_edges`` (all EO 135), ``+test=workload``
   * - R15
     - Case analysis on the collar select in ``bist`` leaves the select untimed
     - moderate
     - Case analysis in ``func`` only; 4 cycles from select to the first March write
     - ``bist`` timing mode, ``+test=bist``
   * - R16
     - A BIST start during traffic corrupts the line buffers
     - moderate
     - Start refused while a picture is in flight
     - ``+test=bist_refused``
   * - R17
     - A width of 8000 wraps the line-buffer address
     - moderate
     - Width and height checked and refused with ``SIZE_ERR``
     - ``+test=regs``
   * - R18
     - Samples ahead of records deadlock the sample buffer
     - moderate
     - Link lead bounded to two units; buffers sized to it
     - ``+test=stress``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - CTU-aligned SAO differs from AVS3 where adjacent CTUs' parameters differ, and the error spreads through prediction
     - serious
     - AVS3's shifted regions: a sample takes the parameters of the CTU holding (x+4, y+4); a second header beat gives the CTU below's parameters
     - ``sao_rows``, ``ctu_edges``
   * - S2
     - A registered ``fsw_ready`` cannot drive a valid/ready output without repeating or losing beats
     - serious
     - ``fsw_ready`` drives the output registers' load enables directly, timed in the link's 550 ps budget
     - ``+test=stress`` (random ready, long stall)
   * - S3
     - After a mid-picture reset the sample link can stay misaligned with the side link
     - serious
     - Link rule: a first-CTU header only after all earlier samples were taken, and new samples only after it
     - ``+test=reset``
   * - S4
     - BIST starts between CTU rows and overwrites live line buffers
     - serious
     - Refused from the taking of a first-CTU header until that picture's last output beat; input readies low during BIST
     - ``+test=bist_refused``
   * - S5
     - Neither scan nor BIST tests the line-buffer bank muxes
     - moderate
     - Writes blocked by ``scan_en`` instead of ``test_mode``, so capture cycles can write and read the macros through the bank muxes
     - ``make scan-bankmux``: 40 patterns through every select value of both bank muxes on the final netlist; fails with one select bit forced

Review of the changed plan
--------------------------

The adoption of AVS3's shifted SAO regions and the move of the row stores into spare
memory words were reviewed in the same way. Where the case passed on the design as it
stood, the plan's text was corrected and the design left alone.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - T1
     - The chroma p2 sign at an odd unit column compares a neighbour that the next step's vertical edge still changes
     - serious
     - Already handled: a sign is computed in the SAO step that covers its sample, once its neighbours are final; the plan now says so
     - ``corners`` (one such sample with a changed sign)
   * - T2
     - The SAO neighbourhood's top-left corner inside a CTU has no source once the previous step overwrote its slot (an 8x8 picture)
     - serious
     - Already handled: the previous step keeps the corner values it read; now in the plan's store table
     - ``corners`` (8x8 picture), ``small``
   * - T3
     - The same corner at CTU boundaries and at a CTU row's first unit row is neither in the column store nor read from the line buffer
     - serious
     - Already handled by registers kept from the read that brought the values; plan updated
     - ``corners``, ``workload``, ``sao_rows``
   * - T4
     - Luma column 123 of a CTU is offset in the next CTU with parameters that no store holds
     - serious
     - Already handled: the previous CTU's parameters are kept; now in the store table
     - ``corners``, ``ctu_edges``
   * - T5
     - When the width is not a multiple of 3 the last luma line-buffer word is never written
     - serious
     - Already handled: the picture's last column completes the word; plan text added
     - ``workload`` (640 wide), ``corners`` (520 wide)
   * - T6
     - With ``LANES`` = 5 a step's slot read meets the previous step's line-buffer write on one macro port
     - moderate
     - Not applicable: the core is built for four lanes and other values stop elaboration; the plan states it
     - elaboration check in ``ilf_edge`` and the core
   * - T7
     - Back-to-back pictures: one settings copy would give the last steps of picture A the settings of B
     - moderate
     - Already handled: the copy travels with the header and is taken when the picture starts; plan text added
     - ``two_pict``, ``sizes``, ``+test=stress``
   * - T8
     - The second header beat needs the engine to parse one CTU row ahead
     - moderate
     - Open with the SoC: stated as an obligation in the integration notes; no fix fits the listed macros
     - open: no test in the block; the SoC's engine must meet it
   * - T9
     - Beats of used kinds out of place, and the withdrawal of ``fsw_valid`` at reset, have no stated outcome
     - moderate
     - Specified: out-of-place beats are outside the link rules and undefined until reset and a first-CTU header; reset withdraws the offered beat
     - ``+test=reset``, ``+test=stray``
   * - T10
     - The motion rule could be read as passing on either pairing
     - moderate
     - Specified as straight first, crossed only when the straight pairs differ
     - ``grading``

Review of the clock tree and the outline
----------------------------------------

The tree's new structure, the outline fixed at RTL freeze and the freeze statement were
reviewed on the same terms. The reviewer worked from Liberty tables and RC estimates;
the runs named below measure the built layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - U1
     - The output link fails at 350 ps of insertion if its 550 ps budget counts from the clock pin
     - serious
     - None needed: every budget counts from the mean clock arrival at the registers; the plan now says so
     - sign-off slack and clocks checks
   * - U2
     - The BIST registers sit two or three stages behind the gate and would break the skew limit
     - moderate
     - None needed: the builder reaches the gate earlier by the delay of its branch; plan text added
     - clock check, run 006: skew 22.8 ps over every sink, BIST registers included
   * - U3
     - The SLVT gain was argued per stage, though the LVT spine and the wires do not shrink
     - moderate
     - The plan now gives the measured insertion instead of the estimate
     - run 006: 310.2 ps
   * - U4
     - Rows beside the line-buffer row lie far from the root and could spread the taps
     - moderate
     - None needed: the builder's levels cover them
     - clock check, run 006: tap spread 6.2 ps
   * - U5
     - The clock check reads the slew at SS only, in one mode
     - moderate
     - No SDC limits clock-path slew, so the 60 ps limit is the plan's own and is read at SS, where slews are largest; FF and the other modes are not read
     - clock check: SS, TT and FF on the final layout (TT since release 1.1, FF after it); open: the check reads the tree under the flow's constraints rather than each mode's
   * - U6
     - A binary tree of equal depth cannot have about 50 taps
     - minor
     - The plan now names the depth, and the check finds the taps from the tree's shape
     - clock check: 50 taps, all seven cells deep
   * - U7
     - Rounded down to the grid, the outline gives 52.06%, not 52%
     - minor
     - Kept: the floorplan check accepts half a point; the plan states the figure and what it counts
     - ``check-layout``: utilization/start 0.521
   * - U8
     - No scan netlist exists at the floorplan, and the freeze text would let an ECO change the frozen RTL
     - minor
     - The plan names the netlist and the counting rule, and says that an ECO leaves RTL and scripts as they are
     - open: a text fix with no test; no ECO has been made
   * - U9
     - The reason given for the gap between the west-column macros does not hold at the pins' spacing
     - minor
     - The plan now gives the observed reason: two M4 spacing violations at the joins
     - run 004 (2 violations), run 006 (none)

Review of release 1.1
---------------------

The plan's release 1.1 section, which replaces the register banks' hold muxes with clock
gates, was reviewed on the same terms, with the measured figures of release 1.0. The
reviewer worked from Liberty tables, RC estimates and the 1.0 reports.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - V1
     - ``ICGx1`` reaches 60 ps of output slew at about 4.9 fF at SS, less than eight flop clock pins with their wire; a gate driving eight leaf buffers sees over 11 fF
     - serious
     - Each gate drives one leaf level and is sized to its load by the flow; the clock check reads the gates' output pins
     - ``make clock-check`` on the final layout (signoff_005): gate output slew 39.4 ps at SS and 27.1 ps at TT, clock-pin slew 52.7 and 44.3 ps; ``clock-check-refuses`` fails it on a 10 ps gate-slew limit
   * - V2
     - Under one tap a gate with one flop and one with eight leaf buffers arrive 105 ps apart, over the 80 ps skew limit, and chain neighbours on either side of a gate see 25 ps at FF against 8.7 ps of hold slack
     - serious
     - Similar load on every gate, a bank's few flops in a region join a gate there, ungated flops and macros keep a buffer of equal delay; insertion and skew measured with the gates in place
     - ``make clock-check`` (signoff_005): insertion 325.3 ps, skew 34.2 ps, tap spread 10.9 ps over every flop and macro pin; shift hold at FF in sign-off's slack check
   * - V3
     - A gated settings register keeps its old value through a synchronous reset, because a closed gate withholds the edge, and the first read after reset fails
     - serious
     - The reset is in the enable of every bank that has one (the register port's settings and counters); no enable is computed a cycle early
     - ``+test=reset`` and ``+test=regs`` on the RTL and, in sign-off's gate-level runs, on the synthesized and final netlists; a probe with the reset taken out of one gate's enable failed the register unit bench
   * - V4
     - An enable has about 80 ps less than the hold mux's select had, and 1.0's worst setup slack was 36.5 ps
     - moderate
     - Every enable's slack read on the 1.0 layout: none of a bank of 8 or more is below 80 ps, so every such bank is gated and none is computed a cycle early
     - ``make enable-slack`` on the 1.0 layout (run 008); clock-gating setup and hold at every gate in ``func`` and ``bist`` at SS and FF: +121.1 ps setup at SS and +67.0 ps hold at FF after the ECO (the flow's final report), and sign-off's slack check (signoff_005)
   * - V5
     - In capture a bank whose enable is 0 holds, and the 1.0 patterns load the chains by bit position, so they no longer match the 1.1 netlist
     - moderate
     - Scan protocol, test pin list and bank-mux patterns redone from the 1.1 netlist
     - ``make scan-patterns``, ``make scan-bankmux`` and ``make scan-bankmux-refuses`` on the 1.1 final netlist: 31,940 bits pass, 334 mismatches with a select bit forced (signoff_005)
   * - V6
     - The power goals had no figures, and the estimated 95% load duty does not hold (3.4% measured on the 1.0 workload)
     - moderate
     - Goals set from the 1.0 power report and the measured duty, in the sign-off configuration
     - sign-off power check on the 1.1 final netlist, ``make power-classes`` and ``make gate-duty`` (signoff_005)

Review of release 1.3
---------------------

The plan's release 1.3 section, spare cells in the base and the picture-level deblocking
disable as a metal-only ECO, was reviewed on the same terms, with the project's specification
as built for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - W1
     - One copy flop of ``PIC_CFG[1]`` read where edges are graded fails: copied at the header, picture B's bit grades A's last units and its right flush step; copied at the core's start, tiny pictures give B the bit of C; taken from the staged register, a write acknowledged after B's header lands in B
     - serious
     - The bit clears the boundary flags of each record as it is taken on the side link, with the active copy loaded at the header take; every record of a picture follows its own header on the link
     - The ECO bench's runs ``deblock_off`` (A, B, C back to back at 16x8 and at 32x24, where B's header is taken one cycle after A's last sample beat with 47 of A's 86 output beats still to leave), ``deblock_cleared`` (B equals B sent with every boundary flag cleared), ``deblock_write``, ``deblock_reset``, ``deblock_bist`` and ``deblock_regs``, against the patched model; ``make eco-bench-refuses``: all six fail on the base RTL
   * - W2
     - A new flop spliced into the nearest chain lands inside another leaf's run, so the chain enters that leaf twice and both new shift links cross leaves at a few ps of hold
     - moderate
     - Each new flop joins the chain that carries its own gated leaf, right after the last flop of that leaf's run
     - ``make eco-check-layout`` on the ECO's layout: every chain enters each leaf once, 997 leaf crossings as in the base, longest hop 96.6 um; ``make eco-scan-shift`` passes through all twelve chains; hold through the new flops' outputs +33.0 ps at FF (``make eco-paths``); shift hold at FF in the ECO's sign-off
   * - W3
     - Tied-off spare flops count as clock sinks and scan cells, so the clock check's coverage and the layout check's scan coverage and leaf rule fail on the base
     - moderate
     - One name prefix for spares; the checks hold an unused spare to being tied and on no chain, and count a used spare as an ordinary cell
     - ``make clock-check``, ``make check-layout`` and ``make cell-count`` on the base and the ECO (132 unused spare flops held, 2 in use on chains, 1,876 spares found, 21 in use); ``clock-check-refuses`` and ``check-spares-refuses`` fail on a spare flop with its clock untied, ``cell-count-refuses`` on a spare missing or left floating, ``eco-check-layout-refuses`` on a used spare taken off its chain
   * - W4
     - A dont_touch spare flop placed before the tree stage stops the tree builder (ODB-0370)
     - moderate
     - Spare flops are fixed in placement and set dont_touch only once the tree is built; combinational spares and ties are dont_touch from the start
     - The base built from an empty build folder to GDS in the record run of release 1.3's base, with every spare of the spare stage found in the final database by the cell accounting
