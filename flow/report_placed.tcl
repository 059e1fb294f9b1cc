# DESIGN
foreach file $::env(FLOW_LIBS) { read_liberty $file }
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "6_detail_place"}]
read_db $::env(FLOW_DIR)/$stage.odb
set reports $::env(FLOW_DIR)/reports/$stage
file mkdir $reports

set block [ord::get_db_block]
set failures 0
set checks [open $reports/checks.txt w]
proc verdict {name passed detail} {
    puts $::checks [format "%-4s %-24s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
    if {!$passed} { incr ::failures }
}

# CONSTRAINTS
# Each mode reads its own file. A name that matches nothing is a failure, not a warning.
set modes {func bist shift}
foreach mode $modes {
    set_mode $mode
    with_output_to_variable text [list read_sdc constraints/$mode.sdc]
    define_scene ${mode}_ss -mode $mode -liberty $::env(FLOW_LIBS)
    set misses [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $text]
    verdict sdc/$mode [expr {[llength $misses] == 0}] [join $misses "; "]
}
source $::env(FLOW_PLATFORM)/setRC.tcl
estimate_parasitics -placement

# TIMING BY MODE
# Each warning with the pins listed below it, and how many of them are clock pins of unused spare flops,
# which stay on their cluster's tie net. A warning of unclocked pins passes when it names those alone.
proc held_spares {text} {
    set records {}
    foreach line [split $text \n] {
        if {[string match Warning:* $line]} {
            lappend records [list $line {} 0]
        } elseif {[llength $records] && [regexp {^\s+(\S+)$} $line -> pin]} {
            lassign [lindex $records end] warning pins spares
            lappend pins $pin
            if {[regexp {^(spare_(\d+)_sdfh_\d+)/CLK$} $pin -> name cluster]} {
                set inst [$::block findInst $name]
                set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
                if {$net ne "NULL" && [$net getName] eq "spare_${cluster}_tie0"} { incr spares }
            }
            lset records end [list $warning $pins $spares]
        }
    }
    return $records
}

set summary [open $reports/timing.txt w]
puts $summary [format "%-6s %10s %12s %10s %14s" mode setup_wns setup_tns hold_wns unconstrained]
foreach mode $modes {
    set_mode $mode
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks}
    set file [open $reports/check_setup_$mode.txt w]
    puts $file $text
    close $file
    set unconstrained 0
    regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
    set warnings 0
    set held 0
    foreach record [held_spares $text] {
        lassign $record line pins spares
        if {[string match {*unclocked register/latch pins*} $line] && [llength $pins] && $spares == [llength $pins]} {
            incr held $spares
        } else {
            incr warnings
        }
    }
    verdict constrained/$mode [expr {$warnings == 0}] \
        "$unconstrained unconstrained endpoints, $warnings warnings, $held unused spare flops unclocked on their tie nets"

    set scene [sta::find_scene ${mode}_ss]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts $summary [format "%-6s %10.1f %12.1f %10.1f %14d" $mode $setup $tns $hold $unconstrained]
    report_checks -scenes ${mode}_ss -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew capacitance fanout} \
        -digits 1 > $reports/setup_$mode.txt
    report_checks -scenes ${mode}_ss -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1 > $reports/hold_$mode.txt
}
close $summary

# MACROS
# Placed and fixed, inside the core, on the manufacturing grid and clear of each other.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend problems "$name is off the manufacturing grid" }
    foreach {other ox1 oy1 ox2 oy2} $boxes {
        if {[$box xMin] < $ox2 && $ox1 < [$box xMax] && [$box yMin] < $oy2 && $oy1 < [$box yMax]} {
            lappend problems "$name overlaps $other"
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
verdict macros [expr {[llength $problems] == 0}] "[expr {[llength $boxes] / 5}] macros [join $problems {; }]"

# PLACEMENT
# A global placement is legalized here, in memory only, so that its rows and rails can be judged too.
if {![string match 6_* $stage]} {
    set_dont_use {FAx1* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
    detailed_placement
    write_def $reports/legalized.def
}
set legal [expr {![catch {check_placement -verbose -report_file_name $reports/placement.txt} message]}]
verdict placement $legal [expr {$legal ? "legal" : $message}]

# SUPPLIES
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend open [$iterm getName] }
    }
}
verdict supply/pins [expr {[llength $open] == 0}] "[llength $open] supply pins without a net [lrange $open 0 4]"
foreach net {VDD VSS} {
    with_output_to_variable text [list check_power_grid -net $net]
    verdict supply/$net [regexp "All shapes on net $net are connected" $text] [lindex [regexp -all -line -inline {^.*PSM-.*$} $text] 0]
}

close $checks

# STATIC DROP
# An estimate only, from the placed cells at default activity in func. The platform gives M8 and M9 no
# resistance, so they get the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set drop [open $reports/ir.txt w]
foreach net {VDD VSS} {
    with_output_to_variable text [list analyze_power_grid -net $net -corner func_ss]
    regexp {Percentage drop\s*:\s*([\d.]+)} $text -> percent
    puts $drop [format "%-4s %5.2f%% worst static drop" $net $percent]
}
close $drop
puts [exec cat $reports/timing.txt]
puts [exec cat $reports/checks.txt]
puts [exec cat $reports/ir.txt]
if {$failures && [info exists ::env(FLOW_STRICT)] && $::env(FLOW_STRICT)} { exit 1 }
