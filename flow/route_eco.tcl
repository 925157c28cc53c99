source flow/metal5_rule.tcl
source flow/read_layout.tcl
read_layout $::env(RESULTS)/$::env(ECO_TO).def
set ::clock_tree_built 1
source flow/route_settings.tcl
source flow/route_layers.tcl

# ROUTE AFTER THE ECO
# Standing wires are kept; the nets that the ECO touched are routed again.
# The router writes no congestion report where no routing cell is over its capacity.
close [open $::env(RESULTS)/$::env(ROUTE_TO).congestion.rpt w]
set overflow [route_globally $::env(RESULTS)/$::env(ROUTE_TO).congestion.rpt]
if {$overflow ne ""} {
    error "global route overflows: $overflow"
}
detailed_route -output_drc $::env(RESULTS)/$::env(ROUTE_TO).drc.rpt -verbose 1

# ANTENNAS
# Rerouted nets can break the rule again.
set antenna_nets [check_antennas -report_file $::env(RESULTS)/$::env(ROUTE_TO).antenna.rpt]
if {$antenna_nets} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    connect_supplies
    detailed_route -output_drc $::env(RESULTS)/$::env(ROUTE_TO).drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $::env(RESULTS)/$::env(ROUTE_TO).antenna.rpt]
}
puts "Antenna violations after the ECO route: $antenna_nets"

write_db $::env(RESULTS)/$::env(ROUTE_TO).odb
write_def $::env(RESULTS)/$::env(ROUTE_TO).def
