proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

set database [setting ENABLE_DB $::env(FLOW_DIR)/final.odb]
set report_file [setting ENABLE_REPORT $::env(FLOW_DIR)/reports/enable_slack.txt]
set modes [setting ENABLE_MODES {func bist}]
set bank_size 8
set limits {80 100 120}

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# A failed run still leaves its report, so that the reason is never an empty table.
proc finish {lines} {
    file mkdir [file dirname $::report_file]
    set report [open $::report_file w]
    foreach line $lines { puts $report $line }
    foreach text $::failures { puts $report "FAIL $text" }
    if {![llength $::failures]} { puts $report pass }
    close $report
    exit [expr {[llength $::failures] ? 1 : 0}]
}

# DESIGN
foreach mode $modes {
    if {![file exists constraints/$mode.sdc]} { fail "no constraints for mode $mode (constraints/$mode.sdc)" }
}
if {![file exists $database]} { fail "no database $database" }
if {[llength $failures]} { finish {} }
foreach file $::env(FLOW_LIBS) { read_liberty $file }
read_db $database
set block [ord::get_db_block]

# NETLIST WALK
# Buffers and inverters are looked through, both on the enable and on the flop's own feedback.
set drivers [dict create]
proc driver {net} {
    if {[dict exists $::drivers $net]} { return [dict get $::drivers $net] }
    set found ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set found $iterm; break }
    }
    dict set ::drivers $net $found
    return $found
}

proc is_buffer {master} { regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master }
proc is_register {master} { regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} $master }

# The first output that is not a buffer or inverter, as inst/pin, or the port's name.
proc root {net} {
    while {$net ne "NULL"} {
        set iterm [driver $net]
        if {$iterm eq ""} { return "port:[$net getName]" }
        set inst [$iterm getInst]
        if {![is_buffer [[$inst getMaster] getName]]} { return "[$inst getName]/[[$iterm getMTerm] getName]" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
    return $pins
}

# Pins A1 A2 A3 form one product or sum term of an AO or OA cell, and a lone B or C is a term of its
# own. A cell whose pins carry no digits (NOR2, AND3) is one term.
proc term_of {pin pins} {
    if {![regexp {\d} [join [dict keys $pins] ""]]} { return all }
    if {[regexp {^([A-Z])\d} $pin -> letter]} { return $letter }
    return $pin
}

# HOLD MUXES
# The cell behind a scan flop's D holds when one of its inputs is the flop's own QN. The other pins of
# that term carry the enable. A few muxes take the feedback through a two-input gate with the enable
# (NOR2 of QN and the enable's complement) and the gate's other pin carries the enable too.
set flops 0
set muxes {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flops
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} continue
    set mux_pin [root $data]
    if {$mux_pin eq "" || [string match port:* $mux_pin]} continue
    set mux [$block findInst [file dirname $mux_pin]]
    if {[is_register [[$mux getMaster] getName]]} continue
    set feedback "[$inst getName]/QN"
    set pins [inputs $mux]

    set held {}
    set enables {}
    set extra {}
    dict for {pin net} $pins {
        if {[root $net] eq $feedback} { lappend held $pin }
    }
    if {[llength $held]} {
        foreach pin $held {
            set term [term_of $pin $pins]
            dict for {other net} $pins {
                if {$other ni $held && [term_of $other $pins] eq $term} { dict set enables [root $net] 1 }
            }
        }
    } else {
        dict for {pin net} $pins {
            set gate_pin [root $net]
            if {$gate_pin eq "" || [string match port:* $gate_pin]} continue
            set gate [$block findInst [file dirname $gate_pin]]
            if {![regexp {^(AND|OR|NAND|NOR)2x} [[$gate getMaster] getName]]} continue
            set gate_pins [inputs $gate]
            if {[dict size $gate_pins] != 2} continue
            set found 0
            dict for {other gate_net} $gate_pins { if {[root $gate_net] eq $feedback} { set found 1 } }
            if {!$found} continue
            lappend held $pin
            dict for {other gate_net} $gate_pins {
                set source [root $gate_net]
                if {$source ne $feedback} {
                    dict set enables $source 1
                    lappend extra "[$gate getName]/$other"
                }
            }
            break
        }
    }
    if {![llength $held] || ![dict size $enables]} continue

    set selects $extra
    dict for {pin net} $pins {
        if {$pin ni $held && [dict exists $enables [root $net]]} { lappend selects "[$mux getName]/$pin" }
    }
    if {![llength $selects]} continue
    lappend muxes [list [$inst getName] [$mux getName] [lsort [dict keys $enables]] $selects]
}
if {!$flops} { fail "no scan flops (SDFH) in $database" }

# Synthesis names a flop with a load enable *$_DFFE_* or *$_SDFFE_*. Nearly all of them must be found,
# because a missed mux would drop its bank from the table without a word.
set named 0
set named_found 0
foreach inst [$block getInsts] {
    if {[regexp {\$_S?DFFE_} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} { incr named }
}
foreach item $muxes {
    if {[regexp {\$_S?DFFE_} [lindex $item 0]]} { incr named_found }
}
if {$named && $named_found < 0.99 * $named} { fail "hold muxes found for $named_found of $named flops named as enabled" }
if {![llength $muxes]} { fail "no hold muxes found in front of $flops scan flops" }
if {[llength $failures]} { finish {} }

# GROUPS
# One group per enable source. Register names lose their bit index and the synthesis suffix.
set groups [dict create]
foreach item $muxes {
    lassign $item flop mux sources selects
    set key [join $sources +]
    dict lappend groups $key $item
}
proc plain {name} { string map {\\ ""} $name }
proc register_of {flop} { regsub {\[[0-9]+\]$} [regsub {\$.*$} [plain $flop] ""] "" }
proc master_of {source} {
    if {[string match port:* $source]} { return port }
    [[$::block findInst [file dirname $source]] getMaster] getName
}

# PARASITICS AND SCENES
# Extraction comes before the constraints, as for the memory paths, because the port budgets take
# their reference from the clock arrivals at that moment.
source $::env(FLOW_PLATFORM)/setRC.tcl
set ::clock_tree_built 1
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty $::env(FLOW_LIBS)
}
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}
foreach mode $modes {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}

# WORST PATH THROUGH THE ENABLES
# Slack, arrival at the first enable pin on the path, and the capture clock at the flop.
proc escape {name} { string map {[ \\[ ] \\] * \\* ? \\?} $name }
proc worst {scene pin_names} {
    set pins [get_pins -quiet [lmap name $pin_names { escape $name }]]
    if {[llength $pins] != [llength $pin_names]} {
        fail "$scene: [llength $pins] of [llength $pin_names] enable pins found in the timing graph"
    }
    with_output_to_variable text [list report_checks -scenes $scene -path_delay max -through $pins \
        -fields input_pins -digits 2]
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} { return {} }
    set path [dict create slack $slack arrival - pin - clock - end -]
    set stage launch
    set clocks {}
    foreach line [split $text \n] {
        if {[regexp {^Endpoint: (\S+)} $line -> name]} { dict set path end $name }
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> delay]} { lappend clocks $delay }
        if {[string match "*data arrival time*" $line]} { set stage capture }
        if {$stage eq "launch" && [dict get $path pin] eq "-" &&
                [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> time pin] && $pin in $pin_names} {
            dict set path arrival $time
            dict set path pin $pin
        }
    }
    if {[llength $clocks] > 1} { dict set path clock [lindex $clocks 1] }
    return $path
}

set rows {}
dict for {key items} $groups {
    set pins [lsort -unique [concat {*}[lmap item $items { lindex $item 3 }]]]
    set registers [lsort -unique [lmap item $items { register_of [lindex $item 0] }]]
    set masters [lsort -unique [lmap source [split $key +] { master_of $source }]]
    set paths {}
    foreach mode $modes {
        set_mode $mode
        set path [worst ${mode}_ss $pins]
        if {![dict size $path]} {
            fail "$mode: no path through the enable pins of $key"
            set path [dict create slack 1e9 arrival - pin - clock - end -]
        }
        lappend paths $path
    }
    set slacks [lmap path $paths { dict get $path slack }]
    set worst_slack [tcl::mathfunc::min {*}$slacks]
    set worst_path [lindex $paths [lsearch -exact -real $slacks $worst_slack]]
    lappend rows [list $worst_slack $key [llength $items] $registers $masters $slacks $worst_path [llength $pins]]
}
set rows [lsort -real -index 0 $rows]

# REPORT
proc ps {value} { expr {[string is double -strict $value] && $value < 1e8 ? [format %.1f $value] : "-"} }

set lines {}
lappend lines "database  $database ([expr {$routed ? "extracted" : "placement estimate"}], SS, modes [join $modes {, }])"
lappend lines "flops     $flops scan flops, [llength $muxes] behind a hold mux, [dict size $groups] enable groups"
lappend lines "named    $named_found of $named flops named as enabled (DFFE, SDFFE) are among them"
lappend lines ""
lappend lines "Slack in ps of the worst setup path through each group's enable pins. The arrival is the enable's"
lappend lines "at the mux pin and the clock is the capture edge at the path's flop, both from the worse mode."
lappend lines ""
set header [format "%-60s %6s %-9s %-28s" group flops pins driver]
foreach mode $modes { append header [format " %8s" $mode] }
append header [format " %8s %8s  %-44s %s" arrival clock "enable pin" registers]
lappend lines $header
lappend lines [string repeat - [string length $header]]
foreach row $rows {
    lassign $row worst_slack key count registers masters slacks path pin_count
    set line [format "%-60s %6d %-9d %-28s" [plain $key] $count $pin_count [join $masters +]]
    foreach slack $slacks { append line [format " %8s" [ps $slack]] }
    set sample [join [lrange $registers 0 2] " "]
    if {[llength $registers] > 3} { append sample " (+[expr {[llength $registers] - 3}])" }
    append line [format " %8s %8s  %-44s %s" [ps [dict get $path arrival]] [ps [dict get $path clock]] \
        [plain [dict get $path pin]] $sample]
    lappend lines $line
}

# TOTALS
lappend lines ""
set banks {}
set narrow {}
foreach row $rows {
    if {[lindex $row 2] >= $bank_size} { lappend banks $row } else { lappend narrow $row }
}
proc flop_sum {rows} { tcl::mathop::+ 0 {*}[lmap row $rows { lindex $row 2 }] }
lappend lines [format "groups of %d or more flops  %4d groups %6d flops" $bank_size [llength $banks] [flop_sum $banks]]
lappend lines [format "groups under %d flops       %4d groups %6d flops" $bank_size [llength $narrow] [flop_sum $narrow]]
foreach limit $limits {
    set below {}
    foreach row $banks {
        if {[lindex $row 0] < $limit} { lappend below $row }
    }
    lappend lines [format "banks below %3d ps in either mode  %4d groups %6d flops" $limit [llength $below] [flop_sum $below]]
    foreach row $below {
        lappend lines [format "    %8s  %-40s %5d  %s" [ps [lindex $row 0]] [plain [lindex $row 1]] [lindex $row 2] [join [lindex $row 3] " "]]
    }
}
finish $lines
