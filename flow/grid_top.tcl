source flow/metal5_rule.tcl
read_db $::env(RESULTS)/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND DIE GRID
# Metal1 rails in the spine's rows, TopMetal1 stripes along the spine as in the slice, and TopMetal2
# stripes across the whole die, which are the top's supply pins. The generator's rail stacks are replaced
# below by ones that keep off the reserved Metal5 tracks.
set stripe_width 6.0
set stripe_pitch 25.2
set top_stripe_width 5.0
set top_stripe_pitch 100.8
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
    -offset [expr {$stripe_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_stripe_width -pitch $top_stripe_pitch \
    -offset [expr {$top_stripe_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SLICES
# TopMetal2 stripes land on the slices' TopMetal1 supply pins.
define_pdn_grid -name slices -macro -cells arq_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}
pdngen
remove_rail_stacks {VDD VSS}
stack_and_stitch_rails {VDD VSS}

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}
if {[check_metal5_reservation]} {
    error "supply or pin shapes on reserved Metal5 tracks"
}

# METAL5 RESERVATION
reserve_metal5_tracks

write_db $::env(RESULTS)/3_grid.odb
write_def $::env(RESULTS)/3_grid.def
