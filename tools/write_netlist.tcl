# DESIGN
read_db $::env(FLOW_DIR)/$::env(NETLIST_STAGE).odb

# NETLIST
# Taps, fill and decap have no signal pins and no models, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
        }]
        if {![$master isBlock] && [llength $signals] == 0} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
