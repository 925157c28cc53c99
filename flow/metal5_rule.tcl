# METAL5 RESERVATION
# Metal5 tracks run at 0.42 um from the level's origin and every fourth one, from y = 0 up, stays free of
# block metal for the chip's own routing. A via stack's Metal5 landing (0.62 um square) keeps 0.62 um from a
# reserved track centre: half the landing, the 0.21 um spacing and half a 0.20 um wire.
set metal5_pitch 0.42
set reserved_period 1.68
set landing_clearance 0.62

# Rails step 3.78 um, so they fall on four phases of the 1.68 um period. A row origin 0.63 um above a
# reserved track puts the phases at 0.63, 1.05, 1.47 and 0.21 um: the first two (one VSS, one VDD rail)
# lie in the free band from 0.62 to 1.06 um and take stacks.
set row_phase 0.63

proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# distance from y (um) to the nearest reserved track
proc reserved_distance {y} {
    set offset [expr {fmod($y, $::reserved_period)}]
    if {$offset < 0} {
        set offset [expr {$offset + $::reserved_period}]
    }
    return [expr {min($offset, $::reserved_period - $offset)}]
}

proc rail_takes_stack {y} {
    return [expr {[reserved_distance $y] >= $::landing_clearance - 1e-6}]
}

# blocks and SRAMs start on a reservation period
proc period_above {y} {
    return [expr {ceil($y / $::reserved_period - 1e-9) * $::reserved_period}]
}

proc period_below {y} {
    return [expr {floor($y / $::reserved_period + 1e-9) * $::reserved_period}]
}

# smallest y at or above a floor that sits at the row phase
proc row_origin_above {floor} {
    set periods [expr {ceil(($floor - $::row_phase) / $::reserved_period - 1e-9)}]
    return [expr {$::row_phase + $periods * $::reserved_period}]
}

# routing blockages, each the width of a minimum wire, on every reserved track over the whole outline
proc reserve_metal5_tracks {} {
    set block [ord::get_db_block]
    set layer [[$block getTech] findLayer Metal5]
    set die [$block getDieArea]
    set half_width [expr {[$layer getWidth] / 2}]
    set period [to_dbu $::reserved_period]
    set count 0
    for {set y 0} {$y <= [$die yMax]} {incr y $period} {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {max([$die yMin], $y - $half_width)}] \
            [$die xMax] [expr {min([$die yMax], $y + $half_width)}]
        incr count
    }
    puts "Metal5 reservation: $count tracks blocked at a [format %.2f $::reserved_period] um period"
}

# Rows and tracks are made here rather than by the floorplan commands, which would snap the row origin to
# a whole number of rows from the die's corner and move tracks into step with the rows.
proc make_level_rows {site_name x y width height} {
    set block [ord::get_db_block]
    set site NULL
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $site_name]
        if {$site ne "NULL"} {
            break
        }
    }
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set sites [expr {[to_dbu $width] / $site_width}]
    set rows [expr {[to_dbu $height] / $row_height}]
    for {set row 0} {$row < $rows} {incr row} {
        set orient [expr {$row % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block ROW_$row $site [to_dbu $x] [expr {[to_dbu $y] + $row * $row_height}] \
            $orient HORIZONTAL $sites $site_width
    }
}

# Metal5 from the origin, so that the reservation counts from it; Metal1 and Metal3 in step with the rows
proc make_level_tracks {row_origin} {
    set block [ord::get_db_block]
    set tech [$block getTech]
    set die [$block getDieArea]
    set row_offset [expr {fmod($row_origin, $::metal5_pitch)}]
    set settings [list \
        Metal1 0.48 0 0.42 $row_offset \
        Metal2 0.48 0 0.42 0 \
        Metal3 0.48 0 0.42 $row_offset \
        Metal4 0.48 0 0.42 0 \
        Metal5 0.48 0 $::metal5_pitch 0 \
        TopMetal1 3.28 1.64 3.28 1.64 \
        TopMetal2 4.0 2.0 4.0 2.0]
    foreach {name x_pitch x_offset y_pitch y_offset} $settings {
        set grid [odb::dbTrackGrid_create $block [$tech findLayer $name]]
        set x_step [to_dbu $x_pitch]
        set y_step [to_dbu $y_pitch]
        set x_start [to_dbu $x_offset]
        set y_start [to_dbu $y_offset]
        $grid addGridPatternX $x_start [expr {([$die xMax] - $x_start) / $x_step + 1}] $x_step
        $grid addGridPatternY $y_start [expr {([$die yMax] - $y_start) / $y_step + 1}] $y_step
    }
}

# RAIL STACKS AND STITCHES
# A rail in the free band joins each TopMetal1 stripe of its net that crosses it by a row of stacks, as
# many as the stripe holds 0.92 um apart with the TopVia1's own 1.5 um pad inside it: each two cuts on
# Via1 to Via4, a 0.62 um Metal5 landing and one TopVia1, over pads that run the row's length on Metal2
# to Metal4. Landings stay separate, since a longer one would need 0.24 um to a reserved track's wire. A
# rail outside the band gets Metal2 stitches down (or up) to its same-net neighbour 7.56 um away, one onto
# the western cut column of each of that neighbour's stacks.
set stack_pitch 0.92

proc stack_offsets {stripe_width} {
    set count [expr {int(floor(([to_microns $stripe_width] - 1.5) / $::stack_pitch)) + 1}]
    set offsets {}
    for {set i 0} {$i < $count} {incr i} {
        lappend offsets [to_dbu [expr {($i - ($count - 1) / 2.0) * $::stack_pitch}]]
    }
    return $offsets
}

proc add_stack_row {swire xs y} {
    set tech [[ord::get_db_block] getTech]
    set cut_offset [to_dbu 0.205]
    foreach layer {Metal2 Metal3 Metal4} {
        odb::dbSBox_create $swire [$tech findLayer $layer] [expr {[lindex $xs 0] - [to_dbu 0.38]}] \
            [expr {$y - [to_dbu 0.105]}] [expr {[lindex $xs end] + [to_dbu 0.38]}] [expr {$y + [to_dbu 0.105]}] STRIPE
    }
    foreach x $xs {
        foreach via {Via1_XX Via2_XX Via3_XX Via4_XX} {
            foreach dx [list -$cut_offset $cut_offset] {
                odb::dbSBox_create $swire [$tech findVia $via] [expr {$x + $dx}] $y STRIPE
            }
        }
        odb::dbSBox_create $swire [$tech findLayer Metal5] [expr {$x - [to_dbu 0.31]}] [expr {$y - [to_dbu 0.31]}] \
            [expr {$x + [to_dbu 0.31]}] [expr {$y + [to_dbu 0.31]}] STRIPE
        odb::dbSBox_create $swire [$tech findVia TopVia1EWNS] $x $y STRIPE
    }
}

# The stitch ends on the rails' centre lines, where the Via1's own Metal2 encloses the cut: metal beyond a
# row's outer rail would reach into a row of the placement grid that an SRAM's edge has taken.
proc add_stitch {swire x from_y to_y} {
    set tech [[ord::get_db_block] getTech]
    odb::dbSBox_create $swire [$tech findVia Via1_XX] $x $from_y STRIPE
    odb::dbSBox_create $swire [$tech findLayer Metal2] [expr {$x - [to_dbu 0.15]}] [expr {min($from_y, $to_y)}] \
        [expr {$x + [to_dbu 0.15]}] [expr {max($from_y, $to_y)}] STRIPE
}

proc supply_boxes {net layer_name shape_type} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name && [$box getWireShapeType] eq $shape_type} {
                lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    return $boxes
}

# the generator's own stacks: every via, and every pad between Metal1 and TopMetal1, centred on a rail of its net
proc remove_rail_stacks {nets} {
    set block [ord::get_db_block]
    foreach net_name $nets {
        set net [$block findNet $net_name]
        set rails [supply_boxes $net Metal1 FOLLOWPIN]
        set rail_lines [dict create]
        foreach rail $rails {
            lassign $rail x_min x_max y_min y_max
            dict lappend rail_lines [expr {($y_min + $y_max) / 2}] [list $x_min $x_max]
        }
        set removed 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lassign [$box getViaXY] x y
                } elseif {[[$box getTechLayer] getName] in {Metal2 Metal3 Metal4 Metal5}} {
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                } else {
                    continue
                }
                if {![dict exists $rail_lines $y]} {
                    continue
                }
                foreach span [dict get $rail_lines $y] {
                    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                        odb::dbSBox_destroy $box
                        incr removed
                        break
                    }
                }
            }
        }
        puts "$net_name: $removed vias and pads of the generated rail stacks removed"
    }
}

proc stack_and_stitch_rails {nets} {
    set block [ord::get_db_block]
    set rail_step [to_dbu 7.56]
    set reach [to_dbu 0.4]
    foreach net_name $nets {
        set net [$block findNet $net_name]
        set rails [supply_boxes $net Metal1 FOLLOWPIN]
        set stripes [supply_boxes $net TopMetal1 STRIPE]
        set swire [odb::dbSWire_create $net ROUTED]

        # stackable rails, by their row ends, keyed by centre line
        set stacked [dict create]
        foreach rail $rails {
            lassign $rail x_min x_max y_min y_max
            set y [expr {($y_min + $y_max) / 2}]
            if {[rail_takes_stack [to_microns $y]]} {
                dict lappend stacked $y [list $x_min $x_max]
            }
        }

        set stacks 0
        set stitches 0
        set unreached 0
        foreach rail $rails {
            lassign $rail x_min x_max y_min y_max
            set y [expr {($y_min + $y_max) / 2}]
            set takes_stack [dict exists $stacked $y]
            set joined 0
            foreach stripe $stripes {
                set centre [expr {([lindex $stripe 0] + [lindex $stripe 1]) / 2}]
                set xs {}
                foreach offset [stack_offsets [expr {[lindex $stripe 1] - [lindex $stripe 0]}]] {
                    set x [expr {$centre + $offset}]
                    if {$x >= $x_min + $reach && $x <= $x_max - $reach} {
                        lappend xs $x
                    }
                }
                if {![llength $xs]} {
                    continue
                }
                if {$takes_stack} {
                    add_stack_row $swire $xs $y
                    incr stacks [llength $xs]
                    incr joined
                    continue
                }
                foreach neighbour [list [expr {$y - $rail_step}] [expr {$y + $rail_step}]] {
                    if {![dict exists $stacked $neighbour]} {
                        continue
                    }
                    set reached {}
                    foreach x $xs {
                        foreach span [dict get $stacked $neighbour] {
                            if {$x >= [lindex $span 0] + $reach && $x <= [lindex $span 1] - $reach} {
                                lappend reached $x
                            }
                        }
                    }
                    if {[llength $reached] == [llength $xs]} {
                        foreach x $xs {
                            add_stitch $swire [expr {$x - [to_dbu 0.205]}] $y $neighbour
                        }
                        incr stitches [llength $xs]
                        incr joined
                        break
                    }
                }
            }
            if {!$joined} {
                incr unreached
                puts [format "Rail of %s at y = %.3f um, x = %.2f to %.2f um, reaches no stripe" $net_name \
                    [to_microns $y] [to_microns $x_min] [to_microns $x_max]]
            }
        }
        puts "$net_name: $stacks stacks, $stitches stitches, $unreached rails left out"
        if {$unreached} {
            error "$unreached rails of $net_name are not joined to the grid"
        }
    }
}

# no supply shape or pin on Metal5 may come within a wire and its spacing of a reserved track
proc check_metal5_reservation {} {
    set block [ord::get_db_block]
    set keep_out [to_dbu 0.31]
    set period [to_dbu $::reserved_period]
    set faults 0
    set shapes {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    foreach via_box [$box getViaBoxes] {
                        if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] eq "Metal5"} {
                            lappend shapes [list [$via_box yMin] [$via_box yMax] [$net getName]]
                        }
                    }
                } elseif {[[$box getTechLayer] getName] eq "Metal5"} {
                    lappend shapes [list [$box yMin] [$box yMax] [$net getName]]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "Metal5"} {
                    lappend shapes [list [$box yMin] [$box yMax] [$bterm getName]]
                }
            }
        }
    }
    foreach shape $shapes {
        lassign $shape y_min y_max owner
        set track [expr {round(double($y_min + $y_max) / 2 / $period) * $period}]
        foreach candidate [list [expr {$track - $period}] $track [expr {$track + $period}]] {
            if {$y_min < $candidate + $keep_out && $y_max > $candidate - $keep_out} {
                incr faults
                if {$faults <= 10} {
                    puts [format "Metal5 shape of %s at y = %.3f to %.3f um reaches the reserved track at %.2f um" \
                        $owner [to_microns $y_min] [to_microns $y_max] [to_microns $candidate]]
                }
            }
        }
    }
    puts "Metal5 reservation: [llength $shapes] supply and pin shapes checked, $faults on reserved tracks"
    return $faults
}
