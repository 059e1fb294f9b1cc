Run 014: DEBLOCK_OFF as a metal-only ECO on the 1.3 base
========================================================

Run 014 adds ``PIC_CFG[1]`` ``DEBLOCK_OFF`` to the 1.3 base (run 013) as a metal-only ECO,
mapped onto the base's spares (``doc/plan.rst``, ECO 1: DEBLOCK_OFF). It ran with ``make
eco-route-all`` and the ECO's checks on the base's final database, in a development build whose
base is byte for byte the one of the base's record run (the same ``final.def`` and chain file,
SHA-256 ``1a09db9f82b5dc9e...`` and ``7757f1eecd317494...``).

The edit stage used 21 spares in 8 clusters and touched 51 nets::

    spares used 21: spare_081_nor2_1 spare_087_sdfh_1 spare_087_nor2_1 spare_088_sdfh_1 spare_088_inv_2 ...
    nets touched 51
    chain 9: spare_087_sdfh_1 after u_regs.alpha_staged[4]$_SDFF_PP0_ at 1308 of 1800
    chain 8: spare_088_sdfh_1 after u_regs.cr_delta[0]$_SDFF_PP0_ at 1402 of 1800

First mapping
-------------

The first mapping put each flag's gate, a NOR2 of the port register's ``QN`` and a "clear"
signal, at the middle of its inputs, and one AND-OR drove "clear" to all eight. The port
register lies at x = 12 to 43 um, the buffer entries at x = 82 to 107 um and the kind bits at
x = 222 um, so the AND-OR drove 47 fF over 170 um and the NOR2 gates drove their entries from
the wrong end::

    spare_075_ao32_1/Y (AO32x1_ASAP7_75t_R)    8   47.0  758.7  314.5  852.3 ^
    spare_022_nor2_1/Y (NOR2x1_ASAP7_75t_R)    8   12.3  344.0  477.6 1329.9 v
    slack (VIOLATED)                                                  -156.7

The flags now take their true copies, which the base's inverters already bring to the entries,
through an AND next to the entries (``AO21x1``, ``AO32x1`` and ``OA21x2`` with one input left on
the tie). ``keep`` is made near the kind bits and crosses the block once with a ``BUFx4`` at each
end. The first mapping also took its constant 1 from a tie-high spare. Sign-off's frozen check
then counted ``cells_added=1``, because it reads that cell, which has no connection in the
base, as absent from the start. A spare inverter on its tie gives the constant now, and the
count is 0.

Route
-----

Every other net was held as special wiring (82,109 nets) and the 51 nets were routed alone on
M2 to M5::

    nets held 82109
    nets routed 51
    router violations 0
    wiring faults 0

The new wiring lies on M1 (pin access) to M5 and V1 to V4; five touched nets lost old wires on
M6 and V5. ``make eco-check`` compared the final DEF with the base's::

    components: 1288137, 0 added, 0 removed, 0 moved or resized
    nets: 82160, 21 new, wiring differs on 30 others, pins differ on 30, 51 touched
    held shapes: 2342881 on 82101 nets, 0 nets differ from their final wiring
    PASS eco_check: only the touched nets have new wiring

Sign-off's frozen check on this layout (``--only frozen``, a copy of the ECO's configuration
with the development base as start)::

    PASS  frozen       12 of 12 items passed, 228 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=51

Stage times at 4 threads: edit 2.9 s, held DEF 19.7 s, route 11.7 s, splice 6.1 s, final session
22.9 s, GDS 130.2 s.

Timing
------

The flow's timing of the base and of the ECO by the same method (extracted, every mode at SS and
FF):

============================ ============== ==============
Figure                       base           ECO
============================ ============== ==============
setup, func SS               +45.1 ps       +45.0 ps
hold, func SS                +41.7 ps       +41.7 ps
hold, func FF                +10.6 ps       +10.6 ps
setup, shift SS              +256.4 ps      +256.4 ps
clock-gate setup, func SS    +157.7 ps      +157.7 ps
============================ ============== ==============

Through the new nets (``make eco-paths``), the worst setup is +108.9 ps at SS on ``keep`` and the
flags, and the worst hold +33.0 ps at FF through the staged flop's output, which also carries its
shift link in ``shift``. The read path of bit 1 has +413.5 ps of setup.

Checks on the ECO's layout
--------------------------

- Clock check: insertion 334.2 ps, skew 30.7 ps, tap spread 9.2 ps over 74 taps, clock slew
  50.2, 46.2 and 45.2 ps at SS, TT and FF, gate output slew 39.5 ps; 21,621 sinks with the two
  new flops, 132 spare flop clocks held.
- Layout check: ``scan/spares 132 unused spare flops held ..., 2 in use counted as scan flops``,
  every chain enters each leaf once with 997 crossings as in the base, longest hop 96.6 um. The
  refusal with the staged flop's scan input taken off fails ``scan/coverage``.
- Equivalence of the ECO's final netlist with the patched RTL's synthesized netlist: equivalent
  (mode settled, registers free). The refusal, the NOR that adds bit 1 to the read mux turned
  into a NAND, is found not equivalent at ``u_regs.reg_rdata[1]``. Paired register by register,
  the check stops on six ``luma_slot`` registers that the patched synthesis kept and the base's
  joined, so it runs with free registers.
- Scan shift through all twelve chains (1,799 to 1,801 flops): pass. The bank-mux patterns were
  regenerated for the ECO's chains (``eco/scan_bankmux.patch``) and pass on the ECO's netlist;
  the forced select fails them with 334 mismatches.
- Reset run of the patched RTL and synthesized netlist: pass.
- Cell accounting: 1,876 spares found, 21 in use, 81,078 routed cells.
- The patched bench's six runs pass on the patched RTL and each fails on the base RTL.

Not run here: the ECO's whole sign-off, which is recorded in its own run.
