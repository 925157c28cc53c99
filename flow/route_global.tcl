source flow/metal5_rule.tcl
source flow/stage_checks.tcl
source flow/read_layout.tcl
read_layout $::env(RESULTS)/9_cts.def
set ::clock_tree_built 1
source flow/route_settings.tcl
source flow/route_layers.tcl

# GLOBAL ROUTE
set overflow [route_globally $::env(RESULTS)/10_groute.congestion.rpt]

# ANTENNAS
# Diodes for the nets that bridges on upper layers would not cure, with a fifth of each ratio kept in hand.
repair_antennas sg13g2_antennanp -ratio_margin 20
connect_supplies
set antenna_nets [check_antennas -report_file $::env(RESULTS)/10_groute.antenna.rpt]
puts "Antenna violations after repair on the global routes: $antenna_nets"
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
    incr diodes [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}
puts "Antenna diodes: $diodes"

check_placement -verbose
write_guides $::env(RESULTS)/10_groute.guide
write_db $::env(RESULTS)/10_groute.odb
write_def $::env(RESULTS)/10_groute.def
if {$overflow ne ""} {
    error "global route overflows: $overflow"
}
