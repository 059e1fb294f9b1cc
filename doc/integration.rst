Bigfork-ILF integration notes
=============================

These notes are for the SoC team that places ``bigfork_ilf``. The ports, formats and
registers are in the interface document (Bigfork-ILF interface), and the block's
inside in the plan (Bigfork-ILF plan).

Placement and clock
-------------------

- The block is a rectangle of 406.512 x 205.200 um (core 402.192 x 200.880 um), fixed
  at RTL freeze.
- The sample and side-information links enter on the west edge, next to the
  reconstruction engine, and the output link leaves on the east edge toward the
  frame-store writer. The register port, the reset and the test pins are on the south
  edge.
- ``clk`` enters at the southwest corner, next to the SoC clock generator. The block
  is budgeted at 350 ps of insertion delay from its clock pin, which is its share of
  the SoC's clock budget. The routed tree reaches its latest sink at 310 ps at SS.
- Signals use M1 to M7. M8 and M9 carry power, and the supply pins are on M9.

Port budgets
------------

Every input but ``fsw_ready`` is registered at the boundary and every output leaves
from a register. Budgets count from the mean clock arrival at the block's registers.

================= ======================== ======================================
Ports             Budget (func, bist)      Note
================= ======================== ======================================
``rec_*``         400 ps                   the reconstruction engine abuts the block
``side_*``        450 ps
``fsw_*``         550 ps                   ``fsw_ready`` drives the output
                                           registers' load enables directly
others            500 ps                   register port, reset, test pins
every port        4.0 ns in ``shift``      scan shift at 100 MHz
================= ======================== ======================================

What the reconstruction engine must do
--------------------------------------

- Send each CTU's two header beats ahead of its first record: its own SAO parameters,
  then those of the CTU below it. The second beat needs the SAO syntax of the next CTU
  row, so the engine's parser must run one CTU row ahead of reconstruction (60 CTUs at
  7680 wide). The block needs it because AVS3 offsets the last rows of each CTU row
  with the parameters of the CTU below, and the line buffers have no room to keep an
  extra row until that CTU arrives.
- Keep the two input links within two units of each other, send a first-CTU header
  only after all samples of earlier pictures were taken, and the samples of a picture
  only after its header was taken.
- Give the motion comparison with the unit above (``TOP_MOTION``) for units on a
  CTU's top row, since the block keeps no motion vectors of the row above.

Test
----

================ ====== ========================================================
Pin              Dir    Use
================ ====== ========================================================
``scan_en``      in     1 shifts the twelve chains; also blocks every SRAM write
``test_mode``    in     1 through scan test: enables every clock gate
``scan_in[i]``   in     chain ``i`` input, i = 0 to 11
``scan_out[i]``  out    chain ``i`` output; each chain has 1,799 or 1,800 flops,
                        and every stage inverts (``SDFHx1`` has only ``QN``)
================ ====== ========================================================

``scan_en`` and ``test_mode`` are 0 in functional use and during memory BIST.

Memory BIST runs from the register port: write 1 to ``BIST_CTRL.START`` with no picture
in flight, poll ``STATUS`` until ``BIST_DONE`` is 1 (5,138 cycles), then read
``BIST_FAIL``, one bit per macro (bits 0 to 9 luma line buffer, 10 to 17 chroma line
buffer, 18 edge parameters, 19 and 20 column stores). A start during a picture is
refused and sets ``STATUS.BIST_REFUSED``.

Hand-off views
--------------

``make handoff`` writes these files to ``build/handoff`` from the final layout:

=============================== ==========================================================
File                            Contents
=============================== ==========================================================
``bigfork_ilf.gds``             the layout, cells and macro abstracts merged
``bigfork_ilf.lef``             abstract with pins and blockages
``bigfork_ilf.v``               netlist without tap and fill cells
``bigfork_ilf_ss.lib``,         timing views of ``func`` (which also serve ``bist``) at
``bigfork_ilf_ff.lib``          SS and FF, each written alone
``bigfork_ilf_shift_ss.lib``,   timing views of ``shift``, with the scan ports' arcs
``bigfork_ilf_shift_ff.lib``
``bigfork_ilf_ss.spef``,        parasitics; ASAP7 has one set of extraction rules, so
``bigfork_ilf_ff.spef``         the two are the same
``bigfork_ilf_MODE.sdc``        constraints of ``func``, ``bist`` and ``shift``
``bigfork_ilf_scan_chains.txt`` each chain's flops in shift order from ``scan_in[i]``
=============================== ==========================================================

``make handoff`` ends with a check that the abstract and every timing view carry each
port of the netlist with its direction and width, that each timed port bit has its
arcs to ``clk`` (the eight inputs that no cell reads have none), and that the GDS and
the twelve chains are there. The timing views and every figure that touches a macro
rest on the macros' typical-only Liberty and are estimates. The views were timed without ``set_driving_cell``, so the
clock port's driver does not enter their arcs.
