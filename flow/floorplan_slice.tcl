source flow/metal5_rule.tcl

# LIBRARIES AND NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(RESULTS)/1_synth.v
link_design arq_slice

set db [ord::get_db]
set block [ord::get_db_block]

# SRAMS BY MASTER
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

set pointer_tables [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist]
set slot_srams [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist]
if {[llength $pointer_tables] != 1 || [llength $slot_srams] != 4} {
    error "expected one pointer table and four slot SRAMs, found [llength $pointer_tables] and [llength $slot_srams]"
}
set pointer_table [lindex $pointer_tables 0]
foreach inst [concat $pointer_tables $slot_srams] {
    puts "SRAM [$inst getName] ([[$inst getMaster] getName])"
}

# SRAM SIZES AND CHANNELS
# 20 um of channel for the pointer table, 47 um for pair 1, and pair 0 takes what the column leaves, at
# least 45 um. Pair 0 carries about a tenth more wires out of its channel's east end than pair 1 (176
# against 157 in global routing) and gets about a tenth more height. Each pair's write registers are
# kept in its own channel (see WRITE REGISTERS), since they share their inputs and the placer otherwise
# put pair 1's among pair 0's, whose outputs then crossed both channels. SRAMs that stand back to back
# keep 1.8 um of p-well between their n-wells (NW.b1), which their outlines reach; each SRAM's supply
# stripes are offset to its own position (grid_slice.tcl), so no SRAM needs to start on a reservation
# period.
set pointer_channel 20.0
set pair_channels {45.0 47.0}
set well_gap 1.8
set pointer_width [to_microns [[$pointer_table getMaster] getWidth]]
set pointer_height [to_microns [[$pointer_table getMaster] getHeight]]
set slot_width [to_microns [[[lindex $slot_srams 0] getMaster] getWidth]]
set slot_height [to_microns [[[lindex $slot_srams 0] getMaster] getHeight]]

# AREA
# Flops are counted at the size of their scan twins, which replace them after the floorplan.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [$db findMaster [regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp]]
    if {$twin ne "NULL" && $twin ne $master} {
        set area [expr {[to_microns [$twin getWidth]] * [to_microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# CORE
# 1.5:1 at 56% of (cells + macros) at placement, rounded to whole rows and sites. The buffers and sizing
# of the placement's repairs add about 7% to the netlist's cell area by then (281,241 to 301,644 um2),
# so the area counts them. The SRAM column (the macros and their channels) sets the least height; where
# it binds, the utilization falls below 56%.
set placement_growth 1.07
set utilization 0.56
set aspect 1.5
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area * $placement_growth + $macro_area) / $utilization}]
set column_height [expr {$pointer_channel + $pointer_height + 4 * $slot_height + [lindex $pair_channels 0] + \
    [lindex $pair_channels 1] + 2 * $well_gap}]
set area_rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set column_rows [expr {int(ceil($column_height / $row_height))}]
set rows [expr {max($area_rows, $column_rows)}]
puts "Rows: $area_rows for the area, $column_rows for the SRAM column"
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_height * $aspect / $site_width)}]
set core_width [expr {$sites * $site_width}]

# margin to the outline for the pins on the east edge; the row origin sits at the Metal5 row phase
set margin 4.8
set core_x $margin
set core_y [row_origin_above $margin]
set die_width [expr {$core_x + $core_width + $margin}]
set die_height [expr {ceil(($core_y + $core_height + $margin) / $reserved_period) * $reserved_period}]
$block setDieArea [odb::Rect 0 0 [to_dbu $die_width] [to_dbu $die_height]]
make_level_rows CoreSite $core_x $core_y $core_width $core_height
$block setCoreArea [odb::Rect [to_dbu $core_x] [to_dbu $core_y] [to_dbu [expr {$core_x + $core_width}]] \
    [to_dbu [expr {$core_y + $core_height}]]]
make_level_tracks $core_y
puts [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d rows), die %.2f x %.2f um, row origin %.2f um" \
    $cell_area $macro_area $core_width $core_height $rows $die_width $die_height $core_y]
puts [format "Utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# SRAM COLUMN
# From the south: pointer-table channel, pointer table (pins down), slot SRAM 0 (pins up) back to back with
# it, pair 0's channel, slot SRAMs 1 (pins down) and 2 (pins up) back to back, pair 1's channel, slot SRAM 3
# (pins down) flush with the core's north edge. Pair 0's channel takes the height that is left.
set core_top [expr {$core_y + $core_height}]
set grid_step [to_microns [[$db getTech] getManufacturingGrid]]
proc grid_below {y} {
    return [expr {floor($y / $::grid_step + 1e-9) * $::grid_step}]
}
set pointer_y [expr {$core_y + $pointer_channel}]
set slot_y0 [expr {$pointer_y + $pointer_height + $well_gap}]
set slot_y3 [grid_below [expr {$core_top - $slot_height}]]
set slot_y2 [expr {$slot_y3 - [lindex $pair_channels 1] - $slot_height}]
set slot_y1 [expr {$slot_y2 - $well_gap - $slot_height}]
set pair0_channel [expr {$slot_y1 - $slot_y0 - $slot_height}]
if {$pair0_channel < [lindex $pair_channels 0] - 1e-6} {
    error [format "core is %.2f um short of the SRAM column" [expr {[lindex $pair_channels 0] - $pair0_channel}]]
}
puts [format "Channels: pointer table %.2f um, pair 0 %.2f um, pair 1 %.2f um" \
    [expr {$pointer_y - $core_y}] [expr {$slot_y1 - $slot_y0 - $slot_height}] \
    [expr {$slot_y3 - $slot_y2 - $slot_height}]]

# slot SRAMs flush with the column's logic side, on the site grid, leaving the strip on the outer edge
set slot_x [expr {$core_x + floor(($pointer_width - $slot_width) / $site_width) * $site_width}]
set placements [list \
    $pointer_table $core_x $pointer_y R0 \
    [lindex $slot_srams 0] $slot_x $slot_y0 MX \
    [lindex $slot_srams 1] $slot_x $slot_y1 R0 \
    [lindex $slot_srams 2] $slot_x $slot_y2 MX \
    [lindex $slot_srams 3] $slot_x $slot_y3 R0]
foreach {inst x y orient} $placements {
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  %-45s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orient \
        [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

# KEEP-OUTS
# Rows stop 3.44 um beside and one whole row above or below each SRAM. Both SRAM layouts carry their
# buried n-layer and n-well up to their east edge, and the kit's well rules want 3.2 um of p-well from
# there to the n-well of the nearest cell (NBL.c), which reaches 0.24 um past the cell's edge; without
# rows, placement, the clock tree, repair and fill all keep out of that strip. The placement grid counts
# a row that an SRAM's edge enters as the SRAM's, and the supply stacks and stitches on the next row's
# rail would otherwise reach into it.
set halo_x 3.44
set halo_y 3.78
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The strip beside the slot SRAMs on the outer edge is left to wires that climb to Metal5 there. Cells
# placed in it reach their logic only over the SRAMs, which took Metal5 from the channels' nets, and the
# router's estimates led those nets round the column, several millimetres, which repair then buffered.
foreach inst $slot_srams {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [to_dbu $core_x] [expr {[$box yMin] - [to_dbu $halo_y]}] \
        [$box xMin] [expr {[$box yMax] + [to_dbu $halo_y]}]
}

# WRITE REGISTERS
# Each pair's write address, enable and data registers and their clock gate are held to its own channel,
# from the SRAMs' west edge to 20 um past their east edge, where the logic that feeds them begins.
set write_reach 20.0
foreach pair {0 1} lower [list [lindex $slot_srams 0] [lindex $slot_srams 2]] upper [list [lindex $slot_srams 1] [lindex $slot_srams 3]] {
    set region [odb::dbRegion_create $block pair${pair}_write]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [[$lower getBBox] xMin] [expr {[[$lower getBBox] yMax] + [to_dbu $halo_y]}] \
        [expr {[[$lower getBBox] xMax] + [to_dbu $write_reach]}] [expr {[[$upper getBBox] yMin] - [to_dbu $halo_y]}]
    set group [odb::dbGroup_create $region pair${pair}_write]
    set members 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match "u_receive.pair${pair}_data*" $name] || [string match "u_receive.pair${pair}_address*" $name] ||
            [string match "u_receive.pair${pair}_write*" $name] || [string match "u_receive.u_pair${pair}_gate.*" $name]} {
            $group addInst $inst
            incr members
        }
    }
    puts "Pair $pair write registers held to their channel: $members cells"
    if {$members != 75} {
        error "expected 75 write cells of pair $pair (64 data, 9 address, enable and clock gate), found $members"
    }
}

# PINS
# Every signal pin on the east (spine) edge on Metal3, grouped by interface. Ports are sorted into groups in
# the order listed, the clocks and resets first, and the groups run from the south edge in the order of
# group_order.
set groups {
    clocks {clk ring_clk rst_n ring_rst_n}
    scan   {scan_* test_mode}
    lpdu   {lpdu_*}
    state  {state_*}
    frame  {frame_*}
    ring   {ring_*}
}
set group_order {ring scan lpdu clocks state frame}
set members [dict create]
set grouped {}
foreach {name patterns} $groups {
    set found {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $port in $grouped} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                lappend found $port
                break
            }
        }
    }
    dict set members $name [lsort -dictionary $found]
    set grouped [concat $grouped $found]
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {[llength $grouped] != $signal_ports} {
    error "[expr {$signal_ports - [llength $grouped]}] ports belong to no pin group"
}

# pins spread evenly over the core's height on whole Metal3 tracks, which are in step with the rows, with
# a gap of eight pitches between groups; the first is a whole number of tracks above the core's corner
set metal3_pitch 0.42
set group_gap 8
set slots [expr {[llength $grouped] + $group_gap * ([llength $group_order] - 1)}]
set pitch_tracks [expr {int(floor(($core_height - 20.0) / $metal3_pitch / $slots))}]
set pin_pitch [expr {$pitch_tracks * $metal3_pitch}]
set y [expr {$core_y + round(10.0 / $metal3_pitch) * $metal3_pitch}]
foreach name $group_order {
    puts [format "Pin group %-6s %3d pins from y = %.2f um, pitch %.2f um" $name \
        [llength [dict get $members $name]] $y $pin_pitch]
    foreach port [dict get $members $name] {
        place_pin -pin_name $port -layer Metal3 -location [list $die_width $y] -pin_size {0.8 0.2} \
            -force_to_die_boundary
        set y [expr {$y + $pin_pitch}]
    }
    set y [expr {$y + ($group_gap - 1) * $pin_pitch}]
}

# ROUTING LAYERS
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
