read_db $::env(CELLS_DB)
set block [ord::get_db_block]

# SCAN ENABLE TREE
# Buffers and inverters reached from the scan_en port through buffers and inverters alone.
set tree [dict create]
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [dict exists $tree [$inst getName]]} continue
        dict set tree [$inst getName] 1
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
    }
}

# CELLS
# One line per instance: name, master and whether it belongs to the scan enable tree.
file mkdir [file dirname $::env(CELLS_LIST)]
set out [open $::env(CELLS_LIST) w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    puts $out "$name [[$inst getMaster] getName] [expr {[dict exists $tree $name] ? "scan_en" : "-"}]"
}
close $out
