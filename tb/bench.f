rtl/ilf_pkg.sv
rtl/bigfork_ilf.sv
rtl/clock_gate.sv
rtl/ilf_bist.sv
rtl/ilf_bs.sv
rtl/ilf_deblock.sv
rtl/ilf_edge.sv
rtl/ilf_edge_chroma_lane.sv
rtl/ilf_edge_luma_lane.sv
rtl/ilf_fifo.sv
rtl/ilf_input.sv
rtl/ilf_linebuf.sv
rtl/ilf_offset.sv
rtl/ilf_output.sv
rtl/ilf_regs.sv
rtl/ilf_reset.sv
rtl/ilf_sao.sv
rtl/ilf_sao_lane.sv
rtl/ilf_sequencer.sv
rtl/ilf_side.sv
rtl/ilf_window.sv
rtl/sram_128x64.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/sram_collar.sv
tb/models/bist_fault_pkg.sv
tb/models/fakeram7_128x64.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/sram_behavior.sv
tb/bigfork_ilf_tb.sv
