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
# The spine, the tree and the clock gates are SLVT. An LVT tree reached 360 ps at the farthest macro,
# over the 350 ps budget, and SLVT takes about a sixth off each stage. The spine buffers are BUFx24,
# because the last one drives about 150 um to the root, and BUFx16f left 61 to 74 ps of slew there.
set trunk_cell BUFx24_ASAP7_75t_SL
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

# Each macro leaf gets a stand-in buffer on its band side, in the place that a gate takes above the
# flops' leaves. The buffer is sized with the gates further down.
set macro_standins {}
foreach leaf $leaves {
    set box [[sta::sta_to_db_inst $leaf] getBBox]
    set x [microns [$box xMin]]
    set y [microns [$box yMin]]
    set location [expr {$x < $core_left + 50.0 ? [list [expr {$x + 2.0}] $y] : [list $x [expr {$y - 2.0}]]}]
    set name clock_macro_standin_[llength $macro_standins]_
    lappend macro_standins [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -location $location \
        -load_pins [get_pins -of_objects $leaf -filter "direction == input"] -buffer_name $name -net_name $name]]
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
lappend spine_nets $tree_root
set_net_routing -layers M6-M7 $spine_nets
foreach name $spine_nets { assign_ndr -ndr clock_double -net $name }
foreach inst $leaves {
    set_dont_touch $inst
    assign_ndr -ndr clock_double -net [get_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
}
foreach inst $spine { set_dont_touch $inst }

# REGIONS
# The band is cut into a grid of about 25 squares. Every driver of register clock pins, a clock gate or
# the stand-in buffer of ungated flops, gets one copy for each group of its pins that a square holds,
# and each copy drives a level of up to four leaves. With one leaf a copy and 52 squares the builder
# had about 1,000 sinks and grew a seventh level above them.
set band_width [expr {$core_right - $core_left}]
set band_height [expr {$band_top - $core_bottom}]
set pitch [expr {sqrt($band_width * $band_height / 25.0)}]
set columns [expr {max(1, round($band_width / $pitch))}]
set rows [expr {max(1, round($band_height / $pitch))}]
set copy_load 128
set copy_span 120.0
set remainder 24
set leaf_load 32
set leaf_span 60.0

proc centre {group} {
    set x 0.0
    set y 0.0
    foreach sink $group {
        set x [expr {$x + [lindex $sink 1] / [llength $group]}]
        set y [expr {$y + [lindex $sink 2] / [llength $group]}]
    }
    list $x $y
}

proc bisect {group parts} {
    if {$parts <= 1} { return [list $group] }
    set xs [lmap sink $group { lindex $sink 1 }]
    set ys [lmap sink $group { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $group]
    set first [expr {$parts / 2}]
    set cut [expr {round([llength $sorted] * $first / double($parts))}]
    concat [bisect [lrange $sorted 0 $cut-1] $first] [bisect [lrange $sorted $cut end] [expr {$parts - $first}]]
}

# A square with 24 clock pins or fewer of a driver hands them to the nearest group
# of the same driver, which keeps lightly loaded copies out. A group over four leaves' load, or over
# 120 um of half perimeter, is cut along its longer side until each part fits.
proc sink_groups {sinks} {
    set squares {}
    foreach sink $sinks {
        lassign $sink pin x y
        set column [expr {min($::columns - 1, max(0, int(($x - $::core_left) * $::columns / $::band_width)))}]
        set row [expr {min($::rows - 1, max(0, int(($y - $::core_bottom) * $::rows / $::band_height)))}]
        dict lappend squares $column,$row $sink
    }
    set groups [dict values $squares]
    while {[llength $groups] > 1} {
        set sizes [lmap group $groups { llength $group }]
        set smallest [lsearch -exact $sizes [tcl::mathfunc::min {*}$sizes]]
        if {[lindex $sizes $smallest] > $::remainder} break
        set small [lindex $groups $smallest]
        set groups [lreplace $groups $smallest $smallest]
        lassign [centre $small] x y
        set distances [lmap group $groups { lassign [centre $group] gx gy; expr {hypot($gx - $x, $gy - $y)} }]
        set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
        lset groups $nearest [concat [lindex $groups $nearest] $small]
    }
    set parts {}
    foreach group $groups { lappend parts {*}[split_group $group $::copy_load $::copy_span] }
    return $parts
}

# A group is first cut into as many equal parts as its load needs, then halved while too wide, however
# few its pins. Leaves of 48 flops over 20 by 50 um reached 64 ps of slew at SS, and one BUFx8 with
# eight flops over 85 um reached 66 ps.
proc split_group {group load span_limit} {
    set xs [lmap sink $group { lindex $sink 1 }]
    set ys [lmap sink $group { lindex $sink 2 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set parts [expr {int(ceil([llength $group] / double($load)))}]
    if {$parts > 1} { return [concat {*}[lmap part [bisect $group $parts] { split_group $part $load $span_limit }]] }
    if {[llength $group] == 1 || $span <= $span_limit} { return [list $group] }
    concat {*}[lmap half [bisect $group 2] { split_group $half $load $span_limit }]
}

# Sinks are {iterm x y}, the input pins of a net with their places. With registers set, only register
# clock pins count.
proc net_sinks {net {registers 0}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {$registers && ![get_property [sta::db_to_sta_pin $iterm] is_register_clock]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm [microns $x] [microns $y]]
    }
    return $sinks
}
proc sink_pins {group} { lmap sink $group { sta::db_to_sta_pin [lindex $sink 0] } }

# GATE COPIES
# A copy shares the enable and test pins of its gate and is placed at the centre of its flops. The
# flops keep their gate's enable, so copying changes no function.
# A test pin on the scan-enable tree joins the leaf nearest to where the gate or copy is placed, since
# the leaf chosen at the stitch can lie 100 um away. The tree's nets are fixed against repair, so both
# nets are freed for the move.
set enable_leaves [lmap cell [get_cells -quiet scan_en_leaf_*] { sta::sta_to_db_inst $cell }]
proc connect_test_pin {inst gate x y} {
    set net [[$gate findITerm SE] getNet]
    if {[string match scan_en_leaf_* [$net getName]]} {
        set distances [lmap leaf $::enable_leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            list [expr {abs([microns $leaf_x] - $x) + abs([microns $leaf_y] - $y)}] [[$leaf findITerm Y] getNet]
        }]
        set net [lindex [lsort -real -index 0 $distances] 0 1]
    }
    set pin [$inst findITerm SE]
    set nets [concat [expr {[$pin getNet] eq "NULL" ? {} : [$pin getNet]}] $net]
    set fixed [lmap each $nets { $each isDoNotTouch }]
    foreach each $nets { $each setDoNotTouch 0 }
    $pin connect $net
    foreach each $nets flag $fixed { $each setDoNotTouch $flag }
}
set gate_level {}
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set copy 0
    foreach group [sink_groups [net_sinks $output]] {
        if {$copy} {
            set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$copy]
            set net [odb::dbNet_create $block [$output getName]_copy$copy]
            foreach terminal {CLK ENA} { [$inst findITerm $terminal] connect [[$gate findITerm $terminal] getNet] }
            [$inst findITerm GCLK] connect $net
            foreach sink $group {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $net
            }
        } else {
            set inst $gate
        }
        place_inst -name [$inst getName] -location [centre $group]
        connect_test_pin $inst $gate {*}[centre $group]
        lappend gate_level $inst
        incr copy
    }
}
set gate_count [llength $gate_level]
puts "cts: [llength $gates] clock gates placed as $gate_count copies"

# STAND-IN BUFFERS
# Ungated flops and the macro leaves get a buffer in the gates' place, so that every clock pin is the
# same number of cells below the taps. Each is sized to the gates' delay below.
set standin_cell BUFx4f_ASAP7_75t_R
set index 0
foreach group [sink_groups [net_sinks [$block findNet $tree_root] 1]] {
    lappend gate_level [sta::sta_to_db_inst [insert_buffer -buffer_cell $standin_cell -location [centre $group] \
        -load_pins [sink_pins $group] -buffer_name clock_standin_${index}_ -net_name clock_standin_${index}_]]
    incr index
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}
set leaf_nets [lmap inst $gate_level { [output_net $inst] getName }]
lappend gate_level {*}$macro_standins
puts "cts: [expr {[llength $gate_level] - $gate_count}] stand-in buffers, [llength $macro_standins] of them over macro leaves"
detailed_placement

# LEAVES
# Each gate and stand-in drives up to four leaves (six where its flops spread wide) of at most 32 flops
# and 60 um of half perimeter, each placed at the centre of its flops and sized by their number. The
# builder split a quarter of such groups into two levels whatever its clustering limits, so the leaves
# are placed here and the builder grows only the levels above the gates.
set leaf_count 0
set leaf_fanout {}
foreach name $leaf_nets {
    set groups [split_group [net_sinks [$block findNet $name]] $leaf_load $leaf_span]
    dict incr leaf_fanout [llength $groups]
    foreach group $groups {
        set count [llength $group]
        set cell [expr {$count > 36 ? "BUFx24" : $count > 24 ? "BUFx16f" : $count > 8 ? "BUFx12f" : "BUFx8"}]_ASAP7_75t_SL
        insert_buffer -buffer_cell $cell -location [centre $group] -load_pins [sink_pins $group] \
            -buffer_name clock_leaf_${leaf_count}_ -net_name clock_leaf_${leaf_count}_
        incr leaf_count
    }
}
puts "cts: $leaf_count leaves, gates and stand-ins by leaf count [lsort -stride 2 -integer $leaf_fanout]"
detailed_placement

# GATE SIZES
# Each gate takes the size whose delay, at the slew that a tap gives, comes nearest the median gate's
# at ICGx5p33DC, with its output slew held to 40 ps at SS. Light copies then take ICGx2 and heavy ones
# ICGx8DC. With ICGx4 as the reference the gates took 30 ps, and the latest flop came 12 ps later. The
# stand-ins pick from buffers of every Vt the same way. All are then fixed, so repair leaves them as
# they are. Their clock inputs are taken off the spine while they are sized, because each size change
# on that net of a thousand pins retimed all of it: the stage took 29 minutes that way, against a
# minute and a half.
estimate_parasitics -placement
set tap_slew 35
proc arc {inst} {
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set output [expr {$input eq "CLK" ? "GCLK" : "Y"}]
    with_output_to_variable text {report_dcalc -from [sta::db_to_sta_pin [$inst findITerm $input]] \
        -to [sta::db_to_sta_pin [$inst findITerm $output]] -from_slew $::tap_slew}
    set delays [lmap {match value} [regexp -all -inline {Delay = ([-0-9.]+)} $text] { set value }]
    set slews [lmap {match value} [regexp -all -inline {Slew = ([-0-9.]+)} $text] { set value }]
    list [tcl::mathfunc::max {*}$delays] [tcl::mathfunc::max {*}$slews]
}
proc fit {inst cells target} {
    set best ""
    foreach cell $cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        lassign [arc $inst] delay slew
        set miss [expr {abs($delay - $target) + ($slew > 40.0 ? 1000.0 + $slew : 0.0)}]
        if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $cell $delay $slew] }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    lrange $best 1 end
}
set gate_cells [lmap size {ICGx2 ICGx3 ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC} { format %s_ASAP7_75t_SL $size }]
set standin_cells {}
foreach vt {R L SL} {
    foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f} { lappend standin_cells ${size}_ASAP7_75t_$vt }
}
set inputs {}
foreach inst $gate_level {
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    lappend inputs $iterm [$iterm getNet]
    $iterm disconnect
}
set delays {}
foreach inst [lrange $gate_level 0 $gate_count-1] {
    $inst swapMaster [[ord::get_db] findMaster ICGx5p33DC_ASAP7_75t_SL]
    lappend delays [lindex [arc $inst] 0]
}
set target [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
set sizes {}
foreach inst $gate_level {
    set cells [expr {[string match ICG* [[$inst getMaster] getName]] ? $gate_cells : $standin_cells}]
    dict incr sizes [lindex [fit $inst $cells $target] 0]
}
foreach {iterm net} $inputs { $iterm connect $net }
foreach inst $gate_level { set_dont_touch [sta::db_inst_to_sta $inst] }
puts [format "cts: gate target %.1f ps at %s ps input slew; sizes %s" $target $tap_slew $sizes]
detailed_placement

# TREE
# From the root in the middle of the band the builder grows binary levels of equal depth down to the
# taps, which drive the gates and stand-ins. Hand-placed taps below the root added a stage that the
# builder's levels did not give back (358 against 322 ps at the estimate in release 1.0, and one tap for
# each square of the grid 412 against 378 ps), so the symmetric part is its own. The builder is kept
# off the data paths: with them it spent the skew limit on purpose and added twice the buffers for no
# shorter insertion.
# Its levels are routed on M6 and M7 below, where M6 has 0.6 times the resistance of M5, so the builder
# works with the clock on those layers. Built for M4 to M7, its long branches came out early once
# routed: the taps spread over 9.9 ps at the estimate and 21.2 ps on the final layout, the earliest at
# the far east edge, against 12.1 ps built for M6 and M7. A clock wire setting changed nothing, since
# the estimate prices clock nets by their layers.
set_routing_layers -signal M2-M7 -clock M6-M7
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list $tree_root] -no_tree_balance \
    -root_buf BUFx24_ASAP7_75t_SL -tree_buf $leaf_cell \
    -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    -max_skew 40 -max_slew 45 -sink_buffer_max_cap_derate 0.05 -no_timing -no_gate_clones
report_cts
set_routing_layers -signal M2-M7 -clock M4-M7

# The spare flops are set dont_touch only now that the tree stands, since the builder stops at a dont_touch flop.
foreach inst [$block getInsts] {
    if {[string match spare_*_sdfh_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# The builder can put a tap a level below the others and about 20 ps later, behind a buffer that
# drives nothing else (two of 62 taps in one run) or behind another tap (one of 77). Such a tap is
# moved up to its driver's input, and a driver left without loads goes, until every tap is at the most
# common depth. Taps at that depth stay where they are, even behind a buffer of their own.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc tap_depth {tap} {
    set depth 1
    set driver [driver_of [[$tap findITerm A] getNet]]
    while {$driver ne "" && [string match clkbuf_* [$driver getName]]} {
        incr depth
        set driver [driver_of [[$driver findITerm A] getNet]]
    }
    return $depth
}
set taps [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] clkbuf_leaf_*]
set depths {}
foreach name $taps { dict incr depths [tap_depth [$block findInst $name]] }
set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $depths] 0]
set moved 0
foreach name $taps {
    set tap [$block findInst $name]
    if {$tap eq "NULL"} continue
    while {[tap_depth $tap] > $common} {
        set driver [driver_of [[$tap findITerm A] getNet]]
        set output [[$driver findITerm Y] getNet]
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect [[$driver findITerm A] getNet]
        if {[llength [$output getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $output
        }
        incr moved
    }
}

# A tap a level above the others gets a level below it instead: its loads are halved by place, and
# each half gets a buffer of the tree's size. The one such tap in a run of 1.2 drove three macro
# stand-ins and a gate over 140 um, with 66.5 ps of slew at the farthest stand-in and 20 ps ahead of
# the other taps.
set split 0
foreach name $taps {
    set tap [$block findInst $name]
    if {$tap eq "NULL" || [tap_depth $tap] >= $common} continue
    set output [[$tap findITerm Y] getNet]
    foreach group [bisect [net_sinks $output] 2] {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_cell] clock_tap_split_${split}_]
        set net [odb::dbNet_create $block clock_tap_split_${split}_net]
        [$inst findITerm A] connect $output
        [$inst findITerm Y] connect $net
        # The gates and stand-ins below are fixed, so each is freed for the move alone.
        foreach sink $group {
            set load [[lindex $sink 0] getInst]
            set fixed [$load isDoNotTouch]
            $load setDoNotTouch 0
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $net
            $load setDoNotTouch $fixed
        }
        place_inst -name [$inst getName] -location [centre $group]
        incr split
    }
}
if {$split} { detailed_placement }
puts "cts: taps by depth [lsort -stride 2 -integer $depths], $moved moved up and $split buffers below taps a level short"

# The levels above the taps are routed on M6 and M7 like the spine. On M4 and M5 the global routes of
# the longest ones gave 75 ps of slew at a level-2 buffer and put the latest flop 11 ps later than the
# estimate.
set upper {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && ![string match clkbuf_leaf_* [$inst getName]]} {
        lappend upper [[[$inst findITerm Y] getNet] getName]
    }
}
set_net_routing -layers M6-M7 $upper
detailed_placement

source flow/scan_restitch.tcl

# REPAIR BEHIND THE TREE
# The port budgets count from the tree's mean arrival, so the constraints are read again.
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# GATE LEVEL
# One line for each gate and stand-in: its cell, the arrival at its clock input, its delay and output
# slew, and the range of arrivals at the clock pins below its leaf, all at SS.
file mkdir $::env(FLOW_DIR)/reports/7_cts
set lines {}
foreach inst $gate_level {
    set cell [sta::db_inst_to_sta $inst]
    set input [get_pins -of_objects $cell -filter "direction == input && name != ENA && name != SE"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
    set below [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == output"]] \
        -filter "direction == input"] { get_property $pin arrival_max_rise }]
    set arrival [get_property $input arrival_max_rise]
    lappend lines [format "%6.1f %5.1f %5.1f %6.1f %6.1f %4d  %-20s %s" $arrival \
        [expr {[get_property $output arrival_max_rise] - $arrival}] [get_property $output slew_max_rise] \
        [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below] [llength $below] [get_property $cell ref_name] [$inst getName]]
}
set gate_report [open $::env(FLOW_DIR)/reports/7_cts/clock_gates.txt w]
puts $gate_report [format "%d gates and %d stand-ins; arrival, delay and slew in ps at SS" $gate_count \
    [expr {[llength $gate_level] - $gate_count}]]
puts $gate_report [format "%6s %5s %5s %6s %6s %4s  %-20s %s" input delay slew first last pins cell instance]
puts $gate_report [join [lsort -real -index 0 $lines] \n]
close $gate_report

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

# Repair may hand a register to another leaf of equal arrival. A register that ends up under another
# gate, or leaves its gate, would change the function, so the stage stops if one does.
proc enables_by_sink {gate_level} {
    set enables {}
    foreach inst $gate_level {
        set enable [expr {[string match ICG* [[$inst getMaster] getName]] ? [regsub {_copy[0-9]+$} [$inst getName] ""] : "none"}]
        foreach iterm [[output_net $inst] getITerms] {
            if {[$iterm isOutputSignal]} continue
            foreach sink [[output_net [$iterm getInst]] getITerms] {
                if {![$sink isOutputSignal]} { dict set enables [[$sink getInst] getName] $enable }
            }
        }
    }
    return $enables
}
set enables [enables_by_sink $gate_level]

repair_design
repair_timing -setup -setup_margin 10
source flow/hold.tcl
write_hold_slacks $::env(FLOW_DIR)/reports/7_cts/hold_before.txt
# The ECO's 10 ps and 3.5 ps for the drift from this estimate to the routed hold at one end in a
# hundred (run 009).
repair_hold 13
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_hold_slacks $::env(FLOW_DIR)/reports/7_cts/hold_after.txt

set moved 0
set repaired [enables_by_sink $gate_level]
dict for {name enable} $repaired {
    if {![dict exists $enables $name] || [dict get $enables $name] ne $enable} { incr moved }
}
if {$moved || [dict size $enables] != [dict size $repaired]} {
    error "cts: repair moved $moved clock pins to another gate"
}

write_db $::env(FLOW_DIR)/7_cts.odb
write_def $::env(FLOW_DIR)/7_cts.def

set stage 7_cts
set parasitics {estimate_parasitics -placement}
source flow/mode_timing.tcl
