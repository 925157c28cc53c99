# SLICES
# Slices 0 and 1 south and north in the west column, 2 and 3 north and south in the east column mirrored,
# each on a site and a reservation period; channels of at most 30 um between them and to the die's edge.
set slice_faults {}
set expected {u_slice0 R0 west south u_slice1 R0 west north u_slice2 MY east north u_slice3 MY east south}
set boxes [dict create]
foreach {name orient side end} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend slice_faults "$name missing"
        continue
    }
    set box [$inst getBBox]
    dict set boxes $name $box
    if {[$inst getOrient] ne $orient} {
        lappend slice_faults "$name is [$inst getOrient], not $orient"
    }
    if {[$box yMin] % [to_dbu $reserved_period] || [$box xMin] % [to_dbu 0.48]} {
        lappend slice_faults "$name off the site grid or the reservation period"
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($side eq "west") != ($centre_x < [$die xMax] / 2) || ($end eq "south") != ($centre_y < [$die yMax] / 2)} {
        lappend slice_faults "$name not in the $end $side"
    }
}
if {[dict size $boxes] == 4} {
    set s0 [dict get $boxes u_slice0]
    set s1 [dict get $boxes u_slice1]
    set s2 [dict get $boxes u_slice2]
    set s3 [dict get $boxes u_slice3]
    set channels [list \
        [expr {[$s0 xMin] - [$die xMin]}] [expr {[$die xMax] - [$s2 xMax]}] \
        [expr {[$s0 yMin] - [$die yMin]}] [expr {[$die yMax] - [$s1 yMax]}] \
        [expr {[$s1 yMin] - [$s0 yMax]}] [expr {[$s2 yMin] - [$s3 yMax]}]]
    foreach gap $channels {
        if {$gap < 0 || $gap > [to_dbu 30.0]} {
            lappend slice_faults "a channel of [microns $gap] um"
        }
    }
    set spine_west [$s0 xMax]
    set spine_east [$s3 xMin]
}
verdict "slices" [expr {[llength $slice_faults] == 0}] [expr {[llength $slice_faults] ? [join $slice_faults {; }] : \
    "channels [join [lmap gap $channels {microns $gap}] {, }] um, spine [microns [expr {$spine_east - $spine_west}]] um"}]

# SPINE
# Every row, and every cell, between the columns. The floorplan sizes the rows at 56% for the netlist
# with its scan flops; placement's buffers and resizing add some 10% to that, and rows beyond 70% full
# would not route.
set outside 0
set cell_area 0.0
foreach row [$block getRows] {
    if {[[$row getBBox] xMin] < $spine_west || [[$row getBBox] xMax] > $spine_east} {
        incr outside
    }
}
foreach inst $cells {
    set box [$inst getBBox]
    if {[info exists ::env(CHECK_PLACED)] && ([$box xMin] < $spine_west || [$box xMax] > $spine_east)} {
        incr outside
    }
    set cell_area [expr {$cell_area + [to_microns [[$inst getMaster] getWidth]] * [to_microns [[$inst getMaster] getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [to_microns [[$row getBBox] dx]] * [to_microns [[$row getBBox] dy]]}]
}
set utilization [expr {$cell_area / $row_area}]
verdict "spine" [expr {$outside == 0 && $utilization >= 0.50 && $utilization <= 0.70}] \
    [format "%d rows or cells outside the spine, rows %.1f%% full (56%% before placement, 70%% at most)" $outside \
    [expr {100 * $utilization}]]

# PINS
# On Metal4 within the spine: ingress, clocks, resets, ring and scan on the south edge, egress and ACK on the north edge.
set pin_faults {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set port [$bterm getName]
    set north [regexp {^(egress|ack)_} $port]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend pin_faults "$port has no pin"
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set edge [expr {$north ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
            if {[[$box getTechLayer] getName] ne "Metal4" || !$edge || [$box xMin] < $spine_west || [$box xMax] > $spine_east} {
                lappend pin_faults "$port off its edge, layer or spine"
            }
        }
    }
}
verdict "pins" [expr {[llength $pin_faults] == 0}] [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 4] {; }] : \
    "[llength [$block getBTerms]] ports on their edges within the spine"}]
