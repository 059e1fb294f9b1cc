# DESIGN
foreach file $::env(FLOW_LIBS) { read_liberty $file }
read_db $::env(FLOW_DIR)/4_place.odb
read_sdc constraints/flow.sdc
source $::env(FLOW_PLATFORM)/setRC.tcl
set_dont_use {FAx1* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set scan [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# CHAIN ORDER
# Twelve vertical strips of equal flop count, one chain each. A chain runs north along the west half of
# its strip and back south along the east half, so both ends stay near the south edge.
set chains 12
set flops {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $scan} { lappend flops [list {*}[centre $inst] $inst] }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set strips {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    lappend strips [lmap item [concat $north $south] { lindex $item 2 }]
}

# Strips take the scan_in ports from west to east, so each chain starts near its own strip.
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    lappend ports [list [lindex [[$bterm getBBox] xMin] 0] $chain]
}
set ports [lmap item [lsort -integer -index 0 $ports] { lindex $item 1 }]

# STITCH
# SI takes the previous flop's QN, so each chain inverts at every stage. The RTL ties scan_out low:
# the tie cell goes and a buffer from the last QN drives the port instead.
set scan_en [[$block findBTerm scan_en] getNet]
set lengths {}
foreach strip $strips index $ports {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $strip {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_en
        set previous [net_of [$inst findITerm QN] "scan_qn_[$inst getId]"]
    }
    set out [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal]} continue
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie }
    }
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out
    lappend lengths [llength $strip]
}
puts "scan_stitch: chain lengths $lengths"

# The tree stage stitches the chains again by clock leaf and writes scan_chains.txt. This order only
# serves placement.
set record [open $::env(FLOW_DIR)/scan_chains_placed.txt w]
foreach strip $strips index $ports {
    puts $record "chain $index [llength $strip] [join [lmap inst $strip { $inst getName }] { }]"
}
close $record

# GLOBAL PLACEMENT AGAIN
global_placement -incremental -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# SCAN ENABLE TREE
# The tree is built on the placed flops, not ahead of the placer. Leaves of 30 um grouped ahead of it
# came back with flops up to 210 um apart, since one enable pin pulls a flop less than its data nets.
source flow/scan_enable_tree.tcl
global_connect

write_db $::env(FLOW_DIR)/5_scan_stitch.odb
write_def $::env(FLOW_DIR)/5_scan_stitch.def
