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

# PIN DIODES
# Each data input gets an antenna diode at the east end of the row beside its pin, fixed before placement,
# so that diffusion joins the pin's net on the pin's own layer. The top's wire joins the slice's metal on
# the pin, and the top's antenna check adds the two over the pin's gate area: in release 1.1 the slice's
# own Metal3 from lpdu_data[35] to its first gate was 37.5 um2 against 0.109 um2 of gate, with a diode
# that only Metal4 reached. Two pins share a row at most, since the pin pitch exceeds half a row. A place
# that a supply stack or stitch crosses above Metal1 is passed over, since the placer could not move the
# diode off it.
set db [ord::get_db]
set diode_master [$db findMaster sg13g2_antennanp]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set supply_boxes {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} {
                lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

proc crosses_supply {x_min y_min x_max y_max} {
    foreach box $::supply_boxes {
        lassign $box box_x_min box_y_min box_x_max box_y_max
        if {$box_x_min < $x_max && $box_x_max > $x_min && $box_y_min < $y_max && $box_y_max > $y_min} {
            return 1
        }
    }
    return 0
}

set row_east [dict create]
set diodes 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $port in {clk ring_clk}} {
        continue
    }
    set box [$bterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set beside NULL
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {$pin_y >= [$row_box yMin] && $pin_y < [$row_box yMax] && ($beside eq "NULL" || [$row_box xMax] > [[$beside getBBox] xMax])} {
            set beside $row
        }
    }
    if {$beside eq "NULL"} {
        error "no row beside input pin $port"
    }
    set row_box [$beside getBBox]
    set row_name [$beside getName]
    set x [expr {([dict exists $row_east $row_name] ? [dict get $row_east $row_name] : [$row_box xMax]) - [$diode_master getWidth]}]
    while {[crosses_supply $x [$row_box yMin] [expr {$x + [$diode_master getWidth]}] [$row_box yMax]]} {
        set x [expr {$x - $site_width}]
        if {[$row_box xMax] - $x > [to_dbu 30.0]} {
            error "no free place for the diode of $port in row $row_name"
        }
    }
    dict set row_east $row_name $x
    set diode [odb::dbInst_create $block $diode_master pin_diode_[string trim [regsub -all {[^A-Za-z0-9]+} $port _] _]]
    $diode setOrient [$beside getOrient]
    $diode setLocation $x [$row_box yMin]
    $diode setPlacementStatus FIRM
    [$diode findITerm A] connect [$bterm getNet]
    incr diodes
}
global_connect
puts "Pin diodes: $diodes"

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
