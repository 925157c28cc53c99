source flow/metal5_rule.tcl
read_db $::env(RESULTS)/10_groute.odb
set ::clock_tree_built 1
source flow/route_settings.tcl
source flow/route_layers.tcl

# DETAILED ROUTE
# On the global routes that the previous stage wrote, diodes included.
read_guides $::env(RESULTS)/10_groute.guide
detailed_route -output_drc $::env(RESULTS)/11_route.drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $::env(RESULTS)/11_route.antenna.rpt]
puts "Antenna violations after detailed route: $antenna_nets"

write_db $::env(RESULTS)/11_route.odb
write_def $::env(RESULTS)/11_route.def
