read_db $::env(HANDOFF_ODB)

# NETLIST WITH SUPPLIES
# Every cell's supply pins joined to VDD and VSS, which become ports. Fill cells hold no logic and are
# left out, as in the final stage's own netlist.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
if {![llength $fillers]} {
    error "no fill cell found in the libraries"
}
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(HANDOFF_NETLIST)
