# DESIGN
foreach file $::env(FLOW_LEFS) { read_lef $file }
read_def $::env(ECO_DIR)/2_held.def
set block [ord::get_db_block]
set reports $::env(ECO_DIR)/reports/eco_route
file mkdir $reports
set layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "M2-M7"}]

# HELD WIRING
source flow/eco_shapes.tcl
set held {}
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net isSpecial]} { lappend held [$net getName] } else { lappend touched [$net getName] }
}
write_net_shapes $block $held $reports/held_shapes.txt
puts "eco_route: [llength $held] nets held, [llength $touched] to route on $layers"

# ROUTE
# Signals keep to the flow's layers and reserve. Only the touched nets are regular nets here, so the
# routers see every other wire as a fixed shape of a special net.
# Clock stubs stay on the base's clock layers, M4 and up, but below the top of the ECO's range.
set_routing_layers -signal $layers -clock M4-[lindex [split $layers -] end]
set_global_routing_layer_adjustment $layers 0.25
global_route -allow_congestion -critical_nets_percentage 0 -congestion_report_file $reports/congestion.rpt -verbose
detailed_route -output_drc $reports/drc.rpt -or_seed 0 -droute_end_iter 64 -droute_time_limit 3600 -verbose 1
write_def $::env(ECO_DIR)/3_route.def

# VIOLATIONS AND WIRING
set markers 0
if {[file exists $reports/drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/drc.rpt]]
}
set summary [open $reports/violations.txt w]
puts $summary "nets held [llength $held]"
puts $summary "nets routed [llength $touched]"
puts $summary "router violations $markers"
puts $summary "wiring faults [check_wiring]"
close $summary
puts [exec cat $reports/violations.txt]
