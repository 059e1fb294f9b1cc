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
     - Unloaded spine to the middle of the band, then a symmetric tree with LVT trunk cells
     - not built yet (clock tree stage)
   * - R6
     - Macro clock pins 84 um up a halo channel: 115 ps of slew
     - serious
     - Face-to-face pairs in S and FS; double-width leaves to the macro clock pins
     - orientation in ``flow/check_floorplan.py``; slew not built yet
   * - R7
     - Sign-off's clock figures count registers only
     - serious
     - Own script over every flop and macro clock pin that fails ``make signoff`` when over
     - not built yet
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
     - not covered: no test patterns exist yet
