source flow/metal5_rule.tcl
read_db $::env(RESULTS)/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails on the rows and TopMetal1 stripes, which are the block's supply pins. The generator joins
# every rail to every stripe; those stacks are replaced below by ones that keep off the reserved tracks.
# A 6 um stripe holds five stacks on a rail, and a stripe of each net every 25.2 um keeps the estimated
# drop under 2%, mostly in the stacks' cuts; closer stripes, with their Metal2 stitches, left the
# legalizer too few free sites.
set stripe_width 6.0
set stripe_pitch 25.2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
    -offset [expr {$stripe_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 stripes, each 1.0 um wide and centred between two reserved tracks, cross the SRAMs' Metal4 supply
# pins and join the TopMetal1 stripes. The pitch is a whole number of reservation periods. SRAMs stand at
# any height, so each gets a grid of its own whose offset from its edge puts the stripes on the same
# absolute phase.
set sram_stripe_width 1.0
set sram_stripe_pitch [expr {10 * $reserved_period}]
set sram_stripe_phase [expr {$reserved_period / 2 + $reserved_period}]
set sram_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set edge [to_microns [[$inst getBBox] yMin]]
    set offset [expr {fmod($sram_stripe_phase - fmod($edge, $reserved_period) + $reserved_period, $reserved_period) + $reserved_period}]
    set grid sram_$sram_count
    set pattern "^[regsub -all {[][\\.*+?(){}|^$]} [$inst getName] {\\&}]\$"
    define_pdn_grid -name $grid -macro -instances [list $pattern] -grid_over_boundary -halo 0
    add_pdn_stripe -grid $grid -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch -offset $offset
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
    puts [format "SRAM %s at y = %.3f um: stripe offset %.3f um" [$inst getName] $edge $offset]
    incr sram_count
}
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
# Made once the grid stands, which the blockages would otherwise cut.
reserve_metal5_tracks

write_db $::env(RESULTS)/3_grid.odb
write_def $::env(RESULTS)/3_grid.def
