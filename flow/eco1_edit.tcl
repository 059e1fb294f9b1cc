# DESIGN
foreach file $::env(FLOW_LIBS) { read_liberty $file }
read_db $::env(ECO_BASE)/final.odb
set eco_dir $::env(ECO_DIR)
set block [ord::get_db_block]
set touched [dict create]
set used {}
set log [open $eco_dir/edits.txt w]
set registers [open $eco_dir/registers.txt w]

# LOOK-UPS
proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst == "NULL"} { error "eco1_edit: no instance $name" }
    return $inst
}

proc net_on {name pin} {
    set iterm [[inst_of $name] findITerm $pin]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} { error "eco1_edit: $name/$pin has no net" }
    return [$iterm getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_centre {net} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        incr xs $x
        incr ys $y
        incr count
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# The unused spare of a master nearest to a point, in database units. A spare is unused while every
# input is on its cluster's tie net.
proc pick_spare {masters point} {
    lassign $point px py
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [lsearch -exact $masters [[$inst getMaster] getName]] < 0} { continue }
        if {[lsearch -exact $::used $name] >= 0} { continue }
        lassign [centre $inst] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco1_edit: no unused spare of $masters left" }
    lappend ::used [$best getName]
    return $best
}

# EDITS
# Every net that gains or loses a pin is listed, and its wires are destroyed below.
proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} { error "eco1_edit: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old != "NULL"} {
        touch $old
        set old_keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_keep
    }
    set net_keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_keep
    $inst setDoNotTouch $keep
    touch $net
    puts $::log "connect [$inst getName]/$pin [expr {$old == "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net == "NULL"} { error "eco1_edit: net $name exists" }
    $net setSigType SIGNAL
    return $net
}

# The point a new gate should sit at: the drivers of its inputs and, where given, the loads it will
# take, each counted once.
proc target {inputs loads} {
    set points {}
    foreach {pin net} $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend points [centre [$iterm getInst]] }
        }
    }
    foreach load $loads { lappend points [centre $load] }
    if {![llength $points]} { error "eco1_edit: no point to place a gate at" }
    set xs 0
    set ys 0
    foreach point $points {
        incr xs [lindex $point 0]
        incr ys [lindex $point 1]
    }
    return [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
}

# A spare gate placed near the pins it joins, its output on a new net.
proc gate {master name inputs {loads {}} {output Y}} {
    set inst [pick_spare [list $master] [target $inputs $loads]]
    foreach {pin net} $inputs { connect $inst $pin $net }
    set out [new_net $name]
    connect $inst $output $out
    puts $::log "gate $name [$inst getName] $master"
    return $out
}

# A constant 1: the output of a spare inverter whose input stays on its cluster's tie.
proc tie_high {near} {
    set inverter [pick_spare {INVx1_ASAP7_75t_R} [centre [inst_of $near]]]
    set net [new_net "eco1_[$inverter getName]_high"]
    connect $inverter Y $net
    return $net
}

# SCAN CHAINS
# Chains as the base wrote them, one list of flop names each. A new flop joins the chain that carries
# its clock leaf, right after the last flop of that leaf's run, so that both of its shift links stay
# inside the leaf and no leaf is entered twice.
set chains {}
set chain_file [open $::env(ECO_BASE)/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
    if {[lindex $line 0] ne "chain"} { continue }
    lappend chains [lrange $line 3 end]
}
close $chain_file

proc join_chain {flop leaf qn} {
    set index 0
    foreach chain $::chains {
        set last -1
        for {set position 0} {$position < [llength $chain]} {incr position} {
            if {[[[inst_of [lindex $chain $position]] findITerm CLK] getNet] == $leaf} { set last $position }
        }
        if {$last >= 0} { break }
        incr index
    }
    if {$last < 0} { error "eco1_edit: no chain carries leaf [$leaf getName]" }
    set before [lindex $chain $last]
    if {$last + 1 < [llength $chain]} {
        set after [inst_of [lindex $chain [expr {$last + 1}]]]
        set after_pin SI
    } else {
        set after [inst_of scan_out_buffer_$index]
        set after_pin A
    }
    connect $flop SI [net_on $before QN]
    connect $after $after_pin $qn
    lset ::chains $index [linsert $chain [expr {$last + 1}] [$flop getName]]
    puts $::log "chain $index: [$flop getName] after $before at [expr {$last + 1}] of [llength $chain]"
}

# The scan-enable leaf nearest to a flop, among the leaves with room for one more pin.
proc nearest_enable {flop} {
    lassign [centre $flop] fx fy
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_R" || [string match spare_* [$inst getName]]} { continue }
        set net [[$inst findITerm SE] getNet]
        if {$net == "NULL" || ![string match scan_en_leaf_* [$net getName]]} { continue }
        if {[llength [$net getITerms]] > 40} { continue }
        lassign [centre $inst] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco1_edit: no scan-enable leaf for [$flop getName]" }
    return $best
}

# A spare flop that loads with the bank of an existing register: the same gated leaf, no hold mux.
proc bank_flop {bank_register d_net name register} {
    set leaf [net_on $bank_register CLK]
    set flop [pick_spare {SDFHx1_ASAP7_75t_R} [centre [inst_of $bank_register]]]
    connect $flop CLK $leaf
    connect $flop D $d_net
    connect $flop SE [nearest_enable $flop]
    set qn [new_net $name]
    connect $flop QN $qn
    join_chain $flop $leaf $qn
    puts $::log "flop $name [$flop getName] on [$leaf getName]"
    puts $::registers "[$flop getName] $register"
    return $qn
}

# The input net of pin $pin on the gate that drives $net.
proc driver_input {net pin} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm $pin]
            if {$input == "NULL" || [$input getNet] == "NULL"} { error "eco1_edit: driver of [$net getName] has no $pin" }
            return [$input getNet]
        }
    }
    error "eco1_edit: [$net getName] has no driver"
}

# DEBLOCK_OFF, STAGED AND ACTIVE
# Both copies reset as their neighbours in the bank do, through a NOR of the flop's own input with the
# reset net that the neighbour's NOR takes.
set reset_staged [driver_input [net_on u_regs.bit8_staged\$_SDFF_PP0_ D] B]
set reset_active [driver_input [net_on u_regs.bit8\$_SDFF_PP0_ D] B]
set staged_d [gate NOR2x1_ASAP7_75t_R eco1_deblock_off_staged_d \
    [list A [net_on u_regs.wdata_port\[1\]\$_DFF_P_ QN] B $reset_staged]]
set staged_qn [bank_flop u_regs.bit8_staged\$_SDFF_PP0_ $staged_d eco1_deblock_off_staged_qn \
    u_regs.deblock_off_staged\$_SDFF_PP0_]
set active_d [gate NOR2x1_ASAP7_75t_R eco1_deblock_off_d [list A $staged_qn B $reset_active]]
set active_qn [bank_flop u_regs.bit8\$_SDFF_PP0_ $active_d eco1_deblock_off_qn u_regs.deblock_off\$_SDFF_PP0_]

# BOUNDARY FLAGS
# The flags leave the port register on its QN and reach the buffer entries through an inverter, whose
# output is the only true copy near the entries. Each flag therefore takes an AND with keep, the
# inverse of "record taken while the active copy is set", next to its eight entries. keep is made
# near the kind bits and the register port and crosses the block once, buffered at both ends.
proc and_gate {name a b loads} {
    set inst [pick_spare {AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R AO32x1_ASAP7_75t_R} [target [list A $a B $b] $loads]]
    switch [[$inst getMaster] getName] {
        AO21x1_ASAP7_75t_R { set inputs [list A1 $a A2 $b] }
        OA21x2_ASAP7_75t_R { set inputs [list A1 $a B $b] }
        AO32x1_ASAP7_75t_R { set inputs [list A1 $a A2 $b A3 $b] }
    }
    foreach {pin net} $inputs { connect $inst $pin $net }
    set out [new_net $name]
    connect $inst Y $out
    puts $::log "gate $name [$inst getName] [[$inst getMaster] getName]"
    return $out
}

proc true_copy {bit} {
    set net [net_on u_side.u_fifo.g_entry\[0\].entry\[$bit\]\$_DFF_P_ D]
    foreach entry {1 2 3 4 5 6 7} {
        if {[net_on u_side.u_fifo.g_entry\[$entry\].entry\[$bit\]\$_DFF_P_ D] != $net} {
            error "eco1_edit: the entries of bit $bit load from different nets"
        }
    }
    return $net
}

set active [gate INVx1_ASAP7_75t_R eco1_deblock_off [list A $active_qn]]
set record [gate NOR2x1_ASAP7_75t_R eco1_record_taken [list A [true_copy 95] B [true_copy 94]]]
set keep [gate NAND2x1_ASAP7_75t_R eco1_keep_edges [list A $record B $active]]
set keep [gate BUFx4_ASAP7_75t_R eco1_keep_edges_long [list A $keep]]
set entries {}
for {set bit 4} {$bit <= 11} {incr bit} {
    for {set entry 0} {$entry < 8} {incr entry} {
        lappend entries [inst_of u_side.u_fifo.g_entry\[$entry\].entry\[$bit\]\$_DFF_P_]
    }
}
set keep [gate BUFx4_ASAP7_75t_R eco1_keep_edges_entries [list A $keep] $entries]
for {set bit 4} {$bit <= 11} {incr bit} {
    set loads [lrange $entries [expr {($bit - 4) * 8}] [expr {($bit - 4) * 8 + 7}]]
    set flag [and_gate eco1_push_data_$bit [true_copy $bit] $keep $loads]
    foreach load $loads { connect $load D $flag }
}

# READ BACK AND ID
# ID bit 0 goes to 0: hit[0] leaves the term of read bit 0 (its QN input to the AND held at 1). ID
# bit 1 and PIC_CFG bit 1 join read bit 1 through an AND-OR after its old gate.
set hit0_qn [net_on u_regs.hit\[0\]\$_DFF_P_ QN]
set read_d0 [net_on u_regs.reg_rdata\[0\]\$_SDFF_PP0_ D]
set no_read [driver_input $read_d0 A]
set terms0 [driver_input $read_d0 B]
set high [tie_high u_regs.reg_rdata\[0\]\$_SDFF_PP0_]
set held 0
foreach iterm [$terms0 getITerms] {
    if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
            if {[$input getNet] == $hit0_qn} {
                connect [$input getInst] [[$input getMTerm] getName] $high
                incr held
            }
        }
    }
}
if {$held != 1} { error "eco1_edit: read bit 0 takes hit\[0\] on $held pins, not 1" }

set read_d1 [net_on u_regs.reg_rdata\[1\]\$_SDFF_PP0_ D]
set none [gate OA21x2_ASAP7_75t_R eco1_read1_none \
    [list A1 [net_on u_regs.hit\[2\]\$_DFF_P_ QN] A2 $staged_qn B $hit0_qn]]
set added [gate NOR2x1_ASAP7_75t_R eco1_read1_added [list A $no_read B $none]]
set rdata1 [inst_of u_regs.reg_rdata\[1\]\$_SDFF_PP0_]
set read_d1_new [gate AO21x1_ASAP7_75t_R eco1_read1_d [list A1 $added A2 $high B $read_d1]]
connect $rdata1 D $read_d1_new

# WIRES OF THE TOUCHED NETS
set names [lsort [dict keys $touched]]
set list_file [open $eco_dir/touched_nets.txt w]
foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire != "NULL"} { odb::dbWire_destroy $wire }
    puts $list_file $name
}
close $list_file

set chain_out [open $eco_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    set escaped {}
    foreach name $chain { lappend escaped [string map {[ \\[ ] \\]} $name] }
    puts $chain_out "chain $index [llength $chain] [join $escaped]"
    incr index
}
close $chain_out

puts $log "spares used [llength $used]: [join $used]"
puts $log "nets touched [llength $names]"
close $log
close $registers

write_db $eco_dir/1_edit.odb
write_def $eco_dir/1_edit.def
