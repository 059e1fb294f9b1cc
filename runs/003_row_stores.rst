Run 003: row stores in spare memory words
=========================================

The chroma line buffer uses 1920 of its 2048 words, so 128 words (16,384 bits) of
its eight macros were free. The vertical and deblocked row stores (13,200 bits) and the
records of the unit row above now take 119 of them, one slot of seven words for each
unit column, each slot spread over seven macros so that one cycle reads or writes it.
The grades of the previous CTU's last unit column moved into the spare words of the
edge-parameter memory, and the chroma edge lane stopped keeping its own copy of the
line.

Function and throughput did not change: every model case gives the same output in the
same number of cycles (workload 96,623 cycles for 3,840 units, 25.2 a unit), and the
bench's eleven runs pass.

======================= ========== ==========
Figure                  Run 002    Run 003
======================= ========== ==========
cells                   141,544    92,610
flops                   37,445     21,598
cell area (um2)         21,492     13,725
core (um)               465.4 x    432.2 x
                        232.5      216.0
func and bist WNS (ps)  +39.1      +43.4
hold WNS (ps)           -8.3       -4.9
======================= ========== ==========

The worst path is now inside a luma edge lane, from its line register through the
5-term weighted sum of the strong filter (+43.4 ps). The count is still above the
planned 50,000, because the SAO window, the input and output buffers and the enable
muxes of the remaining registers stay in flops. The outline is fixed only at RTL
freeze, from the scan netlist of that commit.
