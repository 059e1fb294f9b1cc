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
  the SoC's clock budget. The plan gives the released tree's insertion delay and skew
  (Bigfork-ILF plan, Clocking and reset).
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
every port        4.0 ns in ``shift``      scan shift at 100 MHz, ``scan_en``
                                           from the falling edge of ``clk``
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
- Offer a picture's first-CTU header only after software has written that picture's
  settings, and tell software when it has been taken. Offer none while the block is in
  reset: the reset returns the settings to their reset values, and the links come back
  before a register write is acknowledged.
- Send pictures that are one patch, or have cross-patch loop filtering on. No port
  marks a patch boundary, so the block's SAO reads neighbours across one.
- Give the motion comparison with the unit above (``TOP_MOTION``) for units on a
  CTU's top row, since the block keeps no motion vectors of the row above.

Test
----

The block has full scan of its logic and an at-speed memory BIST on every macro. Scan
covers the logic between the flops, the collars' muxes and the bank muxes. BIST covers
the macros, which scan sees only at their pins.

================ ====== ========================================================
Pin              Dir    Use
================ ====== ========================================================
``scan_en``      in     1 shifts the twelve chains, opens every register-bank gate
                        and blocks every SRAM write
``test_mode``    in     1 through scan test: opens the BIST controller's gate
``scan_in[i]``   in     chain ``i`` input, i = 0 to 11
``scan_out[i]``  out    chain ``i`` output
================ ====== ========================================================

``make handoff`` writes the same pins with their values in each mode as
``bigfork_ilf_test_pins.txt``, and the register port, the BIST fields and the
``BIST_FAIL`` bit of every macro instance as ``bigfork_ilf_bist_pins.txt``.

Scan test protocol
~~~~~~~~~~~~~~~~~~

============== ========== ========== =============================================
Pin            Shift      Capture    Note
============== ========== ========== =============================================
``clk``        100 MHz    100 MHz    capture at speed is not signed off
``test_mode``  1          1          held through the whole test
``scan_en``    1          0          changed only on a falling edge
``rst_n``      1          1          the reset copies are loaded from the chains
``reg_*``      0          0          register port inputs quiet
``rec_valid``, 0          0          link inputs quiet, ``fsw_ready`` 0
``side_valid``
============== ========== ========== =============================================

The falling edge on which ``scan_en`` changes is half a period ahead of the rising
edge that shifts or captures. The ``shift`` mode times ``scan_en`` from that falling edge
with the tester's 4.0 ns budget, like every other port, so its buffer tree to the
21,598 flop ``SE`` pins and the bank gates' test pins has the last 1.0 ns before the
rising edge, less the uncertainty and the pins' setup. Its hold is checked against the
rising edge before the change. The same mode times capture with ``test_mode`` at 1, at
100 MHz.

The scan simulations check the protocol at every rising edge of ``clk`` and fail the run
when one of these rules is broken:

- ``scan_en`` changes while ``clk`` is low, at most 10 ps after the falling edge.
- The next rising edge comes at least 5 ns after the change.
- The clock period is at least 10 ns while ``test_mode`` is 1.

``make scan-shift`` takes ``scan_en`` through one capture clock before its shift, and
``make scan-bankmux`` through the captures of all 40 patterns.
``make scan-shift-protocol-refuses`` moves the changes 4 ns late, 1 ns ahead of the
rising edge, and passes only when the protocol check alone fails the shift.

- Twelve chains: in release 1.3, chains 0 and 4 of 1,799 flops, 8 and 9 of 1,801 (each with
  one flop of the ECO) and the rest of 1,800. The chain file of the
  hand-off lists each chain's flops in shift order from ``scan_in[i]``.
- Every flop is an ``SDFHx1`` and passes ``QN`` to the next flop's ``SI``, so every
  stage inverts. The router's buffers on the scan path come in inverter pairs. To load
  the register value v into flop k of a chain (k = 0 next to ``scan_in``), shift in
  v xor (k mod 2). In unload cycle i, ``scan_out`` is the complement of v xor (i mod 2),
  where v is the register value of flop L - 1 - i of a chain of L flops.
- The 142 register-bank clock gates (``doc/clock_gates.rst``, copied by region in the
  layout) have ``scan_en`` on their test pin. In shift they pass every clock, so all
  flops shift. In capture they follow their functional enables, so a bank whose
  enable is 0 after the load holds its loaded value through the capture clock. The
  patterns must predict each flop from its bank's enable, as they did from the hold
  muxes of release 1.0.
- The BIST controller's gate has ``test_mode`` on its test pin, so in scan test it
  passes every clock to its 46 flops.
- In shift, ``scan_en`` blocks every macro write. The macros still read at whatever
  chip enable and address are passing through the chains, so their outputs are
  unknown after a load.
- In capture the macros read and write with the chip enables, write enables,
  addresses and data loaded into their registers. The BIST select flop (``u_bist.sel``)
  must be loaded with 0, so that the collars pass the functional ports, and the reset
  copies (``u_reset.rst_n_port`` 1, ``u_reset.rst`` 0) so that no capture resets.
- Unload bits that a macro output reaches must be masked unless the pattern wrote the
  word that the macro returns: the 21 collar ``bist_fail`` flops, the line-buffer
  captures (``luma_slot``, ``chroma_column``), the row-store words taken from the chroma
  line buffer (``above_rows``, ``above_rows_chroma``, ``top_row``, ``top_rows_chroma``),
  the edge parameters (``bs_p``, ``left_grade``) and the column-store captures
  (``column_top``, ``left_*`` and their chroma twins). The pattern README in the hand-off
  gives the counts.

The hand-off carries 40 directed patterns for the line-buffer bank muxes
(``bigfork_ilf_scan_patterns``). They write a different word into every luma and
chroma line-buffer macro in capture, read them back through every select value of both
bank muxes into ``luma_slot`` and ``chroma_column`` in a second capture clock, and
compare the unload. They pass on the final netlist in zero-delay simulation and fail
with one select bit forced wrong (``make scan-bankmux``, ``make scan-bankmux-refuses``).
They are not a stuck-at pattern set. ATPG for the rest of the logic, with the masks
above, is the SoC test team's.

What scan does not cover:

- The macros' arrays and their read and write circuits: memory BIST covers them at
  speed, 5,138 cycles from the start, with one ``BIST_FAIL`` bit per macro.
- The enable of the BIST clock gate, which ``test_mode`` overrides in scan test. The
  functional bench and the BIST runs exercise it in simulation only.
- The stuck-open fault of a bank gate's test pin shows in shift as a chain that does not
  shift; the stuck-closed enable of a bank gate is seen by capture like any enable
  logic.
- Timing of capture at 1.0 GHz with ``test_mode`` at 1: ``shift`` times capture at
  100 MHz only. The functional paths are timed at speed in ``func`` and ``bist``.
- 240 bank-mux capture bits that synthesis removed because nothing reads them (40 low
  ``luma_slot`` bits, two high ones, 196 of ``chroma_column``): their mux paths are gone
  too.

Memory BIST
~~~~~~~~~~~

Memory BIST runs from the register port, with ``scan_en`` and ``test_mode`` at 0: write
1 to ``BIST_CTRL.START`` with no picture in flight, poll ``STATUS`` until ``BIST_DONE``
is 1 (5,138 cycles), then read ``BIST_FAIL``, one bit per macro (bits 0 to 9 luma line
buffer, 10 to 17 chroma line buffer, 18 edge parameters, 19 and 20 column stores; the
interface document names each instance). A start during a picture is refused and sets
``STATUS.BIST_REFUSED``.

The BIST pin list of the hand-off gives the same pins, addresses and fields, and for
each ``BIST_FAIL`` bit the macro instance and cell of the netlist. It is generated from
the RTL, which wires each collar's fail bit through the controller to the register,
and its generation fails when the interface document's register and ``BIST_FAIL``
tables or its test length differ from the RTL.

Hand-off views
--------------

``make handoff`` writes these files to ``build/handoff`` from the final layout of the
signed-off commit. For release 1.3 that is the ECO's layout (``build/eco1/flow``), the base
with ``DEBLOCK_OFF`` connected on its spare cells:

================================= ==========================================================
File                              Contents and use
================================= ==========================================================
``bigfork_ilf.gds``               the layout, cells and macro abstracts merged, for the
                                  SoC's GDS merge and checks
``bigfork_ilf.lef``               abstract with pins and blockages, for SoC placement and
                                  routing
``bigfork_ilf.v``                 netlist without tap and fill cells, the same file that
                                  ``make equiv-eco`` proves equal to the patched RTL's
                                  synthesized netlist with ``scan_en`` at 0
``bigfork_ilf_MODE_CORNER.lib``   timing views of ``func``, ``bist`` and ``shift`` at ``ss``
                                  and ``ff`` (``bigfork_ilf_bist_ff.lib``), each written alone
                                  with one mode and one corner, for SoC timing
``bigfork_ilf_ss.spef``,          parasitics, for flat SoC timing; ASAP7 has one set of
``bigfork_ilf_ff.spef``           extraction rules, so the two are the same
``bigfork_ilf_MODE.sdc``          constraints of ``func``, ``bist`` and ``shift``
``bigfork_ilf_scan_chains.txt``   each chain's flops in shift order from ``scan_in[i]``,
                                  for ATPG
``bigfork_ilf_scan_patterns/``    the 40 bank-mux patterns with their README (format, loads,
                                  masks), generated by ``scripts/scan_patterns.py``
``bigfork_ilf_test_pins.txt``     test pins with their value in each mode, the unused
                                  spare flops (never clocked, on no chain) and the spare
                                  flops in use with their chain and position
``bigfork_ilf_bist_pins.txt``     register port pins, the BIST fields with their addresses
                                  and bits, and the macro of each ``BIST_FAIL`` bit
================================= ==========================================================

``make handoff`` ends with a check of every file. The netlist must be the proven one.
The abstract, every timing view and the SPEF must carry exactly the netlist's ports with
their directions and widths. Each timing view must name its corner's operating
conditions (``PVT_0P63V_100C`` at SS, ``PVT_0P77V_0C`` at FF), give every timed port
bit of its mode its arcs to ``clk`` (the eight inputs that no cell reads have none),
and, at FF, a clock-to-output below the SS view's at every output. Each SDC must keep
its mode's clock period and case analysis. The chain file must list all 21,600 scan
flops of the netlist in twelve chains, each flop's ``SI`` reached from the flop before
it through buffers and inverter pairs. The pin lists must name ports of the netlist,
and every ``BIST_FAIL`` bit a macro of the netlist. The GDS and the patterns must be
there. ``make handoff-refuses`` shows the check failing on an abstract without one pin,
on a missing view and on an SS view under an FF name, and the BIST pin list failing on a
``BIST_FAIL`` table with one bit moved.

The ``func`` and ``bist`` views come out with the same arcs, since the BIST select,
which only ``func`` holds, lies on no path from or to a port. The Liberty views, the
SPEF-based timing and every figure that touches a macro (macro read and write paths,
power, IR drop) rest on the macros' typical-only Liberty and are estimates. The GDS,
LEF, netlist, chains, patterns and pin lists do not. The views were timed without
``set_driving_cell``, so the clock port's driver does not enter their arcs.
