# DESIGN
foreach file $::env(FLOW_LIBS) { read_liberty $file }
read_db $::env(FLOW_DIR)/9_detail_route.odb
set reports $::env(FLOW_DIR)/reports/10_finish
file mkdir $reports

# FILL
# Plain fillers only, in each flavour so that every implant finds its own. Decap cells carry M1 shapes
# that can break spacing to the routed wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose -report_file_name $reports/placement.txt

# FINAL DATABASE
write_db $::env(FLOW_DIR)/10_finish.odb
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*} $::env(FLOW_DIR)/final.v

set stage 10_finish
set parasitics {extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing}
source flow/mode_timing.tcl

# The ECO reads these parasitics: extracting again in its session would drop the router's patches
# from every wire that it leaves alone.
write_spef $::env(FLOW_DIR)/10_finish.spef
