# DESIGN
foreach file $::env(FLOW_LIBS) { read_liberty $file }
read_db $::env(FLOW_DIR)/3_scan_swap.odb
read_sdc constraints/flow.sdc
source $::env(FLOW_PLATFORM)/setRC.tcl
set_dont_use {FAx1* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
# The first placement only gives the flops places for the chain order; it is run again behind the stitch.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

write_db $::env(FLOW_DIR)/4_place.odb
