# DESIGN
foreach file $::env(FLOW_LIBS) { read_liberty $file }
read_db $::env(FLOW_DIR)/7_cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {FAx1* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set reports $::env(FLOW_DIR)/reports/8_global_route
file mkdir $reports

# ROUTE
# Signals stay on M2 to M7, and only pin access goes down to M1. M8 and M9 carry the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
with_output_to_variable routing {global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose}
puts $routing

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
source flow/hold.tcl
write_hold_slacks $reports/hold_before.txt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
# The ECO's 10 ps and 3.5 ps for the drift from the global routes to the routed hold at one end in a
# hundred (run 009).
repair_hold 13
detailed_placement
with_output_to_variable rerouting {global_route -end_incremental}
puts $rerouting
estimate_parasitics -global_routing
write_hold_slacks $reports/hold_after.txt
check_placement -verbose

write_db $::env(FLOW_DIR)/8_global_route.odb
write_guides $::env(FLOW_DIR)/8_global_route.guide

# OVERFLOW AND TIMING
# Overflow counts against the capacity left after the 25% reserve for detailed routing. The
# routability check then routes a copy and says whether detailed routing can close it.
set overflow [open $reports/overflow.txt w]
foreach {name text} [list first $routing repaired $rerouting] {
    foreach line [regexp -all -line -inline {^.*(?:GRT-9010|GRT-9011|GRT-0018|GRT-0119).*$} $text] { puts $overflow "$name: $line" }
}
with_output_to_variable verdict {set routable [check_routability -report_file $reports/routability.rpt]}
puts $overflow "check: [string trim $verdict]"
puts $overflow "routable: $routable"
close $overflow

set stage 8_global_route
set parasitics {estimate_parasitics -global_routing}
source flow/mode_timing.tcl
