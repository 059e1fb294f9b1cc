# DESIGN
foreach file $::env(FLOW_LIBS) { read_liberty $file }
read_db $::env(FLOW_DIR)/6_detail_place.odb
read_sdc constraints/flow.sdc
source $::env(FLOW_PLATFORM)/setRC.tcl
# The platform prices clock wires at 51 ohm/um. The tree is routed on M5 and above, so it is estimated as M5.
set_wire_rc -clock -layer M5
set_dont_use {FAx1* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set halo 2.0
# The spine is LVT and every cell below it SLVT. An LVT tree reached 360 ps at the farthest macro, over
# the 350 ps budget, and SLVT takes about a sixth off each stage.
set trunk_cell BUFx16f_ASAP7_75t_L
set leaf_cell BUFx16f_ASAP7_75t_SL

# The logic band ends under the line-buffer row.
set band_top $core_top
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[microns [$box yMax]] > $core_top - 1.0} {
        set band_top [expr {min($band_top, [microns [$box yMin]] - $halo)}]
    }
}

# ASAP7's width tables allow no double width on M2 to M7 (M4 goes from 24 to 120 nm), so the clock rule
# doubles the spacing alone.
create_ndr -name clock_double -spacing *2

# MACRO CLOCK LEAVES
# The macro clock pins are taken off the builder's sinks. Each line-buffer pair gets one leaf buffer at
# the south mouth of its channel and each west-column macro one east of its halo. The builder then
# balances these buffers against the flops, and the macros get no tree of their own.
set pins {}
foreach iterm [[$block findNet clk] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    lappend pins [list [format %.3f [microns $y]] [microns $x] $inst [$iterm getMTerm]]
}
set groups {}
set group {}
foreach pin [lsort -real -index 1 [lsort -real -index 0 $pins]] {
    set last [lindex $group end]
    if {[llength $group] && [lindex $last 0] == [lindex $pin 0] && [lindex $pin 1] - [lindex $last 1] < 6.0} {
        lappend group $pin
    } else {
        if {[llength $group]} { lappend groups $group }
        set group [list $pin]
    }
}
lappend groups $group

set leaves {}
foreach group $groups {
    set x 0.0
    set loads {}
    foreach pin $group {
        lassign $pin y pin_x inst mterm
        set x [expr {$x + $pin_x / [llength $group]}]
        lappend loads [get_pins [$inst getName]/[$mterm getName]]
    }
    set box [$inst getBBox]
    if {$y - [microns [$box yMin]] < 2.0} {
        set location [list $x [expr {[microns [$box yMin]] - $halo - 0.6}]]
    } else {
        set location [list [expr {[microns [$box xMax]] + $halo + 0.6}] $y]
    }
    set name clock_macro_[llength $leaves]_
    lappend leaves [insert_buffer -buffer_cell $leaf_cell -location $location -load_pins $loads -buffer_name $name -net_name $name]
}

# SPINE
# An unloaded trunk from the clk pin in the southwest corner east along the south edge, then north to
# the middle of the band, with a buffer at least every 150 um. Its last net ends at the middle, where
# the builder puts the root of the tree.
set port [[$block findBTerm clk] getBBox]
set start [list [microns [expr {([$port xMin] + [$port xMax]) / 2}]] [expr {$core_bottom + 3.0}]]
set corner [list [expr {($core_left + $core_right) / 2}] [lindex $start 1]]
set middle [list [lindex $corner 0] [expr {($core_bottom + $band_top) / 2}]]
set length [expr {[lindex $corner 0] - [lindex $start 0] + [lindex $middle 1] - [lindex $corner 1]}]
set steps [expr {int(ceil($length / 150.0))}]
set net clk
set spine {}
for {set step 0} {$step < $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    set east [expr {[lindex $corner 0] - [lindex $start 0]}]
    if {$along <= $east} {
        set location [list [expr {[lindex $start 0] + $along}] [lindex $start 1]]
    } else {
        set location [list [lindex $corner 0] [expr {[lindex $start 1] + $along - $east}]]
    }
    set inst [insert_buffer -buffer_cell $trunk_cell -net $net -location $location \
        -buffer_name clock_spine_${step}_ -net_name clock_spine_${step}_]
    set net [get_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
    lappend spine $inst
}
set tree_root $net

# The port's own net stays off the rule and the upper layers, so its wire can reach the pin on M5.
set spine_nets [lmap inst [lrange $spine 1 end] { get_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]] }]
set_net_routing -layers M6-M7 $spine_nets
foreach name $spine_nets { assign_ndr -ndr clock_double -net $name }
foreach inst $leaves {
    set_dont_touch $inst
    assign_ndr -ndr clock_double -net [get_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
}
foreach inst $spine { set_dont_touch $inst }

# CLOCK GATE
# The gated registers lie in clusters up to 90 um apart. The gate moves to their centre, a buffer beside
# it drives one leaf buffer for each 40 um square, and the builder balances the whole branch against the
# flops. Listed as a tree net of its own, the branch would be built apart and end late. The gate is an
# ICGx1, too weak for any wire, so the first buffer stands right beside it.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set x 0.0
    set y 0.0
    set loads [[[$inst findITerm GCLK] getNet] getITerms]
    foreach iterm $loads {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + [microns $pin_x] / ([llength $loads] - 1)}]
        set y [expr {$y + [microns $pin_y] / ([llength $loads] - 1)}]
    }
    place_inst -name [$inst getName] -location [list $x $y]
    set gate_net [get_nets -of_objects [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"]]
    set root [insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net $gate_net -location [list $x $y] \
        -buffer_name clock_gated_ -net_name clock_gated_]
    set_dont_touch $root
    set root_net [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]
    set squares {}
    foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        dict lappend squares [expr {int([microns $x] / 40)}],[expr {int([microns $y] / 40)}] [list $pin [microns $x] [microns $y]]
    }
    set index 0
    dict for {square members} $squares {
        set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
        set_dont_touch [insert_buffer -buffer_cell $leaf_cell -location [list $x $y] \
            -load_pins [lmap member $members { lindex $member 0 }] -buffer_name clock_gated_${index}_ -net_name clock_gated_${index}_]
        incr index
    }
    assign_ndr -ndr clock_double -net [get_name $root_net]
}
detailed_placement

# TREE
# From the root in the middle of the band the builder grows binary levels of equal depth down to the
# taps, and the leaves under them. Hand-placed taps below the root added a stage that the builder's
# levels did not give back (358 against 322 ps at the estimate), so the symmetric part is its own.
# The builder is kept off the data paths: with them it spent the skew limit on purpose and added
# twice the buffers for no shorter insertion.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list $tree_root] -no_tree_balance \
    -root_buf BUFx24_ASAP7_75t_SL -tree_buf $leaf_cell \
    -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    -max_skew 40 -max_slew 45 -sink_buffer_max_cap_derate 0.05 -no_timing
report_cts
detailed_placement

# REPAIR BEHIND THE TREE
# The port budgets count from the tree's mean arrival, so the constraints are read again.
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# PORT BUFFERS
# Every input that switches must reach logic through a buffer. Repair leaves some inputs, such as
# fsw_ready, driving gates directly, so each such port gets a buffer beside its pin that repair keeps.
# Inputs into boundary registers need none.
foreach port [get_ports -quiet * -filter "direction == input"] {
    set name [get_name $port]
    set net [get_nets -quiet -of_objects $port]
    if {$name eq "clk" || ![llength $net]} continue
    set gates 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match BUF* $master] && ![string match SDF* $master] && ![string match ICG* $master]} { incr gates }
    }
    if {!$gates} continue
    set box [[$block findBTerm $name] getBBox]
    set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    regsub -all {\W} $name _ label
    set_dont_touch [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -location $location \
        -buffer_name port_${label}_ -net_name port_${label}_]
    puts "cts: buffer on input $name ahead of $gates gates"
}
detailed_placement

repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

write_db $::env(FLOW_DIR)/7_cts.odb
write_def $::env(FLOW_DIR)/7_cts.def

set stage 7_cts
set parasitics {estimate_parasitics -placement}
source flow/mode_timing.tcl
