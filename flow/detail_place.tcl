# DESIGN
foreach file $::env(FLOW_LIBS) { read_liberty $file }
read_db $::env(FLOW_DIR)/5_spares.odb
read_sdc constraints/flow.sdc
source $::env(FLOW_PLATFORM)/setRC.tcl
set_dont_use {FAx1* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
improve_placement
check_placement -verbose

write_db $::env(FLOW_DIR)/6_detail_place.odb
write_def $::env(FLOW_DIR)/6_detail_place.def
