proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

set database [setting MEMORY_DB $::env(FLOW_DIR)/final.odb]
set reports [setting MEMORY_REPORTS build/reports]
set slack_limit [setting MEMORY_SLACK_PS 0]
file mkdir $reports

# DESIGN
foreach file $::env(FLOW_LIBS) { read_liberty $file }
read_db $database
source $::env(FLOW_PLATFORM)/setRC.tcl
set ::clock_tree_built 1

# SCENES
# The wires are extracted before the constraints are read. The port budgets take their reference
# register from the clock arrivals at that moment, and without parasitics they pick one 5 ps late.
set modes {func bist}
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty $::env(FLOW_LIBS)
}
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
foreach mode $modes {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}

# MEMORIES
# Per kind: the registers that capture each read, then the registers behind the address and chip
# enable, the write enable and the write data.
set linebuf u_window.u_deblock.u_linebuf
set deblock u_window.u_deblock
set kinds [dict create]
dict set kinds luma reads [list luma_slot [list $linebuf.luma_slot*]]
dict set kinds luma address [list $linebuf.lbl_addr* $linebuf.lbl_ce*]
dict set kinds luma enable [list $linebuf.lbl_we*]
dict set kinds luma data [list $linebuf.luma_wdata*]

dict set kinds chroma reads [list chroma_column [list $linebuf.chroma_column*] \
    row_store [list $deblock.above_rows* $deblock.top_row* $deblock.top_rows_chroma* $deblock.bs_p*]]
dict set kinds chroma address [list $linebuf.lbc_addr* $linebuf.lbc_ce*]
dict set kinds chroma enable [list $linebuf.lbc_we*]
dict set kinds chroma data [list $linebuf.chroma_wdata*]

dict set kinds edge reads [list edge_params [list $deblock.bs_p* $deblock.left_grade*]]
dict set kinds edge address [list $deblock.ep_addr* $deblock.ep_ce*]
dict set kinds edge enable [list $deblock.ep_we*]
dict set kinds edge data [list $deblock.ep_low* $deblock.ep_high*]

dict set kinds column_luma reads [list column_store [list $deblock.left_recon* $deblock.left_deblocked* \
    $deblock.left_sign_store* $deblock.left_row4* $deblock.left_lower* $deblock.column_top*]]
dict set kinds column_luma address [list $deblock.csl_addr* $deblock.csl_ce*]
dict set kinds column_luma enable [list $deblock.csl_we*]
dict set kinds column_luma data [list $deblock.luma_store_data*]

dict set kinds column_chroma reads [list column_store [list $deblock.left_recon_chroma* \
    $deblock.left_deblocked_chroma* $deblock.column_top_chroma*]]
dict set kinds column_chroma address [list $deblock.csc_addr* $deblock.csc_ce*]
dict set kinds column_chroma enable [list $deblock.csc_we*]
dict set kinds column_chroma data [list $deblock.chroma_store_data*]

set memories {}
for {set index 0} {$index < 10} {incr index} { lappend memories u_lbuf_luma_$index luma }
for {set index 0} {$index < 8} {incr index} { lappend memories u_lbuf_chroma_$index chroma }
lappend memories u_edge_params edge u_colstore_luma column_luma u_colstore_chroma column_chroma

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# A query that finds nothing is a failure, never a silent skip.
proc cells_of {patterns} {
    set found {}
    foreach pattern $patterns {
        set cells [get_cells -quiet $pattern]
        if {![llength $cells]} { fail "no cells match $pattern" }
        lappend found {*}$cells
    }
    return $found
}

proc pins_of {patterns} {
    set found [get_pins -quiet $patterns]
    if {![llength $found]} { fail "no pins match $patterns" }
    return $found
}

# COLLAR AND COMPARATOR CONES
# A cell on a path is part of the collar's input mux when another of its inputs is fed from the BIST
# controller's port registers or from scan_en. A cell is part of a comparator when it feeds a collar's
# bist_fail register. Constants are ignored, so the cones are the same in both modes.
set bist_registers [cells_of {u_bist.sel* u_bist.addr* u_bist.ce* u_bist.we* u_bist.bg* u_bist.pol*}]
set bist_sources [concat [get_pins -of_objects $bist_registers -filter "direction == output"] [get_ports scan_en]]
set from_bist [dict create]
foreach pin [get_fanout -from $bist_sources -trace_arcs all -flat] { dict set from_bist [get_full_name $pin] 1 }

set fail_registers [cells_of {*.u_collar.bist_fail*}]
if {[llength $fail_registers] != [llength $memories] / 2} {
    fail "[llength $fail_registers] bist_fail registers for [expr {[llength $memories] / 2}] memories"
}
set comparator [dict create]
foreach cell [get_fanin -to [get_pins -of_objects $fail_registers -filter "direction == input"] -only_cells -trace_arcs all] {
    dict set comparator [get_full_name $cell] 1
}

# PATH TRACE
# The worst setup path between two groups, read from the timing report: slack, clock arrivals at both
# ends, and each cell with its delay and its part in the path.
proc trace {scene from to} {
    if {![llength $from] || ![llength $to]} { return {} }
    with_output_to_variable text [list report_checks -scenes $scene -path_delay max -from $from -to $to \
        -fields input_pins -digits 2]
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} { return {} }
    set path [dict create cells {} clocks {} pessimism 0.0 setup 0.0]
    set stage launch
    set steps {}
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} { dict set path start $name }
        if {[regexp {^Endpoint: (\S+)} $line -> name]} { dict set path end $name }
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> delay]} { dict lappend path clocks $delay }
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> delay]} { dict set path pessimism $delay }
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $line -> delay]} { dict set path setup [expr {-$delay}] }
        if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} { dict set path slack $slack }
        if {[string match "*data arrival time*" $line]} { set stage capture }
        if {$stage eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin master]} {
            lappend steps [list $pin $master $delay]
        }
    }

    # Pins come in pairs per cell: the input with its wire delay, the output with the cell delay.
    set cells {}
    foreach step $steps {
        lassign $step pin master delay
        set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set port [string range $pin [expr {[string last / $pin] + 1}] end]
        if {[llength $cells] && [lindex $cells end 0] eq $inst} {
            lset cells end 3 $delay
            lset cells end 4 $port
        } else {
            lappend cells [list $inst $master $delay 0.0 "" $port]
        }
    }
    set parts {}
    set mux_delay 0.0
    foreach cell [lrange $cells 1 end-1] {
        lassign $cell inst master wire delay output input
        set part [part_of $inst $master $input]
        if {$part eq "mux"} { set mux_delay [expr {$mux_delay + $delay}] }
        lappend parts [list $inst $master $wire $delay $part]
    }
    lassign [lindex $cells 0] inst master wire delay
    dict set path launch [list $inst $master $delay]
    lassign [lindex $cells end] inst master wire delay output input
    dict set path capture [list "$inst/$input" $master $wire]
    dict set path cells $parts
    dict set path mux_delay $mux_delay
    return $path
}

proc part_of {inst master input} {
    set buffer [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]
    foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
        set name [get_full_name $pin]
        if {$name ne "$inst/$input" && [dict exists $::from_bist $name]} { return mux }
    }
    if {[dict exists $::comparator $inst]} { return [expr {$buffer ? "shared" : "comparator"}] }
    return [expr {$buffer ? "buffer" : "logic"}]
}

proc count_parts {path part} {
    llength [lsearch -all -index 4 [dict get $path cells] $part]
}

# PATHS BY MODE
set rows {}
set details {}
foreach mode $modes {
    set_mode $mode
    set scene ${mode}_ss
    foreach {memory kind} $memories {
        set macro [cells_of $memory.u_macro]
        set groups {}
        foreach {label patterns} [dict get $kinds $kind reads] {
            lappend groups $label read $macro [cells_of $patterns]
        }
        lappend groups address write [cells_of [dict get $kinds $kind address]] [pins_of "$memory.u_macro/addr_in* $memory.u_macro/ce_in"]
        lappend groups enable write [cells_of [dict get $kinds $kind enable]] [pins_of $memory.u_macro/we_in]
        lappend groups data write [cells_of [dict get $kinds $kind data]] [pins_of $memory.u_macro/wd_in*]
        if {$mode eq "bist"} {
            lappend groups from_bist bist $bist_registers [pins_of "$memory.u_macro/addr_in* $memory.u_macro/ce_in $memory.u_macro/we_in $memory.u_macro/wd_in*"]
        }

        foreach {label direction from to} $groups {
            set path [trace $scene $from $to]
            if {![dict size $path]} {
                fail "$mode $memory $label: no path found"
                continue
            }
            set slack [dict get $path slack]
            if {$slack < $slack_limit} { fail "$mode $memory $label: slack $slack ps below $slack_limit ps" }
            set logic [count_parts $path logic]
            set compare [count_parts $path comparator]
            set muxes [count_parts $path mux]
            if {$direction eq "write" && $logic + $compare} { fail "$mode $memory $label: [expr {$logic + $compare}] cells besides the collar mux and buffers" }
            if {$direction eq "write" && !$muxes} { fail "$mode $memory $label: no collar mux found on the path" }
            if {$direction eq "read" && $compare} { fail "$mode $memory $label: $compare comparator cells in series" }
            dict set details $mode $memory $label $path
            lappend rows [list $mode $memory $kind $label $path]
        }

        # Every register that a read reaches must be one of the listed captures or the collar's own check.
        set listed {}
        foreach {label patterns} [dict get $kinds $kind reads] {
            foreach cell [cells_of $patterns] { dict set listed [get_full_name $cell] 1 }
        }
        set others {}
        foreach end [find_timing_paths -scenes $scene -from $macro -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set inst [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
            if {![dict exists $listed $inst] && ![string match $memory.u_collar.* $inst]} { dict set others $inst 1 }
        }
        if {[dict size $others]} { fail "$mode $memory: reads reach unlisted registers [lrange [dict keys $others] 0 4]" }
    }
}

# FULL REPORT
proc ps {value} { format %.1f $value }

set report [open $reports/memory_paths.txt w]
puts $report "database   $database (extracted, SS, modes [join $modes {, }])"
foreach mode $modes {
    puts $report [format "%-10s worst setup slack of the block %s ps" $mode [ps [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ${mode}_ss] max]]]]
}
puts $report "parts      mux: another input comes from the BIST controller or scan_en; buffer: BUF, INV or HB cell;"
puts $report "           shared: buffer that also feeds a collar comparator; comparator: logic that feeds bist_fail"
foreach row $rows {
    lassign $row mode memory kind label path
    lassign [dict get $path launch] launch_inst launch_master launch_delay
    lassign [dict get $path clocks] launch_clock capture_clock
    puts $report ""
    puts $report [format "%s %s %s  slack %s ps" $mode $memory $label [ps [dict get $path slack]]]
    puts $report [format "  from %s, clock at %s ps" [dict get $path start] [ps $launch_clock]]
    puts $report [format "  to   %s, clock at %s ps (pessimism %s ps, setup %s ps)" [dict get $path end] \
        [ps $capture_clock] [ps [dict get $path pessimism]] [ps [dict get $path setup]]]
    puts $report [format "  collar mux %s ps over %d cells" [ps [dict get $path mux_delay]] [count_parts $path mux]]
    puts $report [format "    %-48s %-26s %8s %8s  %s" $launch_inst $launch_master "" [ps $launch_delay] launch]
    foreach cell [dict get $path cells] {
        lassign $cell inst master wire delay part
        puts $report [format "    %-48s %-26s %8s %8s  %s" $inst $master [ps $wire] [ps $delay] $part]
    }
    lassign [dict get $path capture] pin master wire
    puts $report [format "    %-48s %-26s %8s %8s  %s" $pin $master [ps $wire] "" capture]
}
if {[llength $failures]} {
    puts $report ""
    foreach text $failures { puts $report "FAIL $text" }
}
close $report

# SUMMARY
# One line per memory and mode: the worst slack of each group, the clock at the macro, the range of
# the collar mux delay on its write side, and what else sits on the paths.
set summary [open $reports/memory_paths_summary.txt w]
set labels {read store address enable data bist}
foreach mode $modes {
    puts $summary "Mode $mode, SS, slack in ps"
    puts $summary ""
    set header [format "%-18s %7s %7s %7s %7s %7s %7s %7s %11s %-9s %-10s" memory read store address enable data bist \
        clock mux between comparator]
    puts $summary $header
    puts $summary [string repeat - [string length $header]]
    foreach {memory kind} $memories {
        if {![dict exists $details $mode $memory]} {
            puts $summary [format "%-18s %s" $memory "no paths"]
            continue
        }
        set paths [dict get $details $mode $memory]
        set values [dict create]
        set muxes {}
        set between mux+buf
        set compare none
        set shared 0
        set clock -
        dict for {label path} $paths {
            set column [expr {$label in {luma_slot chroma_column edge_params column_store} ? "read" :
                              $label eq "row_store" ? "store" : $label eq "from_bist" ? "bist" : $label}]
            dict set values $column [ps [dict get $path slack]]
            if {$column eq "read"} { set clock [ps [lindex [dict get $path clocks] 0]] }
            if {$column in {address enable data}} {
                lappend muxes [dict get $path mux_delay]
                if {[count_parts $path logic] + [count_parts $path comparator]} { set between other }
            }
            if {$column in {read store}} {
                if {[count_parts $path comparator]} { set compare series }
                incr shared [count_parts $path shared]
            }
        }
        if {$compare eq "none" && $shared} { set compare shared }
        set range -
        if {[llength $muxes]} { set range "[ps [tcl::mathfunc::min {*}$muxes]]-[ps [tcl::mathfunc::max {*}$muxes]]" }
        set line [format "%-18s" $memory]
        foreach column $labels {
            append line [format " %7s" [expr {[dict exists $values $column] ? [dict get $values $column] : "-"}]]
        }
        append line [format " %7s %11s %-9s %-10s" $clock $range $between $compare]
        puts $summary $line
    }
    puts $summary ""
}

# Worst slack of each path group and mode, and the memory that holds it.
puts $summary [format "%-13s %-6s %8s  %s" group mode slack memory]
foreach label {luma_slot chroma_column row_store edge_params column_store address enable data from_bist} {
    foreach mode $modes {
        set worst {}
        foreach row $rows {
            lassign $row row_mode memory kind row_label path
            if {$row_mode ne $mode || $row_label ne $label} continue
            if {![llength $worst] || [dict get $path slack] < [lindex $worst 0]} { set worst [list [dict get $path slack] $memory] }
        }
        if {[llength $worst]} { puts $summary [format "%-13s %-6s %8s  %s" $label $mode [ps [lindex $worst 0]] [lindex $worst 1]] }
    }
}
set mux_delays {}
set series 0
set shared_paths 0
set others 0
foreach row $rows {
    set path [lindex $row 4]
    if {[lindex $row 3] in {address enable data}} {
        lappend mux_delays [dict get $path mux_delay]
        incr others [expr {[count_parts $path logic] + [count_parts $path comparator]}]
    }
    if {[lindex $row 3] in {luma_slot chroma_column row_store edge_params column_store}} {
        incr series [count_parts $path comparator]
        if {[count_parts $path shared]} { incr shared_paths }
    }
}
puts $summary ""
if {[llength $mux_delays]} {
    puts $summary [format "collar mux delay %s to %s ps over %d register-to-macro paths" \
        [ps [tcl::mathfunc::min {*}$mux_delays]] [ps [tcl::mathfunc::max {*}$mux_delays]] [llength $mux_delays]]
}
puts $summary "cells other than the collar mux and buffers between the registers and the macro pins: $others"
puts $summary "comparator cells in series on the read paths: $series; read paths through a buffer or inverter shared with a comparator: $shared_paths"
puts $summary [expr {[llength $failures] ? "FAIL [llength $failures] problems, see memory_paths.txt" : "pass"}]
close $summary

puts [exec cat $reports/memory_paths_summary.txt]
exit [expr {[llength $failures] ? 1 : 0}]
