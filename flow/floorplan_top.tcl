source flow/metal5_rule.tcl

# LIBRARIES AND NETLIST
# The slices come in as the placed slice's abstract.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(BLOCK_LIBS_SLOW)] {
    read_liberty $lib
}
read_verilog $::env(RESULTS)/1_synth.v
link_design arq_top

set db [ord::get_db]
set block [ord::get_db_block]

# SLICES
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "arq_slice"} {
        lappend slices [list [$inst getName] $inst]
    }
}
set slices [lmap pair [lsort -dictionary -index 0 $slices] {lindex $pair 1}]
if {[llength $slices] != 4} {
    error "expected four slices, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [to_microns [$slice_master getWidth]]
set slice_height [to_microns [$slice_master getHeight]]

# SPINE AREA
# The top's own cells, flops counted at the size of their scan twins, at 50% of the spine.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set twin [$db findMaster [regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

# DIE
# Two columns of two slices about the spine, with 20.16 um channels between the slices and to the die's
# edge. Every slice starts on a reservation period and a whole site, and the spine holds the top's cells
# at 50% in rows that keep one channel from each column. At 56% the clock tree, hold buffers and the
# diodes at the slices' pins took the rows beside the slices over 100%, and the legalizer failed.
set site_width 0.48
set row_height 3.78
set utilization 0.50
set channel 20.16
set south_y $channel
set north_y [period_above [expr {$south_y + $slice_height + $channel}]]
set die_height [period_above [expr {$north_y + $slice_height + $channel}]]
set row_y [row_origin_above $channel]
set rows [expr {int(floor(($die_height - $channel - $row_y) / $row_height))}]
set spine_rows_width [expr {ceil($cell_area / $utilization / ($rows * $row_height) / $site_width) * $site_width}]
set west_x $channel
set spine_x [expr {$west_x + $slice_width + $channel}]
set east_x [expr {$spine_x + $spine_rows_width + $channel}]
set die_width [expr {$east_x + $slice_width + $channel}]
$block setDieArea [odb::Rect 0 0 [to_dbu $die_width] [to_dbu $die_height]]
$block setCoreArea [odb::Rect [to_dbu $channel] [to_dbu $channel] [to_dbu [expr {$die_width - $channel}]] \
    [to_dbu [expr {$die_height - $channel}]]]
make_level_rows CoreSite $spine_x $row_y $spine_rows_width [expr {$rows * $row_height}]
make_level_tracks $row_y
puts [format "Top cells %.0f um2; die %.2f x %.2f um; spine rows %.2f x %.2f um from (%.2f, %.2f), %.1f%% full" \
    $cell_area $die_width $die_height $spine_rows_width [expr {$rows * $row_height}] $spine_x $row_y \
    [expr {100 * $cell_area / ($spine_rows_width * $rows * $row_height)}]]

# SLICE PLACEMENT
# Slices 0 and 1 (south, north) in the west column, 2 and 3 (north, south) in the east column mirrored
# about the spine, so that the ring and the scan chains run round the die from the spine's south end.
set placements [list \
    [lindex $slices 0] $west_x $south_y R0 \
    [lindex $slices 1] $west_x $north_y R0 \
    [lindex $slices 2] $east_x $north_y MY \
    [lindex $slices 3] $east_x $south_y MY]
foreach {inst x y orient} $placements {
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  %-10s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orient \
        [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

# PINS
# Within the spine on Metal4: ingress, clocks, resets, ring and scan on the south edge, egress and ACK on
# the north edge, each edge's groups in the order listed from the west.
set edges {
    bottom {clocks {clk ring_clk rst_n ring_rst_n} ingress {ingress_*} ring {ring_*} scan {scan_* test_mode}}
    top    {egress {egress_*} ack {ack_*}}
}
set placed {}
foreach {edge groups} $edges {
    set ordered {}
    foreach {name patterns} $groups {
        set members {}
        foreach bterm [$block getBTerms] {
            set port [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND} || $port in $placed} {
                continue
            }
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    lappend members $port
                    break
                }
            }
        }
        set members [lsort -dictionary $members]
        lappend ordered {*}$members
        lappend placed {*}$members
        lappend ordered {}
    }
    set ordered [lrange $ordered 0 end-1]
    set pitch [expr {floor(($spine_rows_width - 20.0) / [llength $ordered] / $site_width) * $site_width}]
    set x [expr {$spine_x + 10.0}]
    set y [expr {$edge eq "bottom" ? 0 : $die_height}]
    puts [format "Pins on the %s edge: %d at a pitch of %.2f um" $edge [llength [lsearch -all -not $ordered {}]] $pitch]
    foreach port $ordered {
        if {$port ne ""} {
            place_pin -pin_name $port -layer Metal4 -location [list $x $y] -pin_size {0.2 0.8} -force_to_die_boundary
        }
        set x [expr {$x + $pitch}]
    }
}
if {[llength $placed] != [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]} {
    error "ports left out of the pin groups"
}

# ROUTING LAYERS
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
