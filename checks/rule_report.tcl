foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(RULE_DEF)
set block [ord::get_db_block]
set tech [$block getTech]
set level [$block getName]
set report [open $::env(RULE_REPORT) w]

proc microns {dbu} {
    return [format %.3f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc finding {rule text} {
    incr ::shown($rule)
    if {$::shown($rule) <= 20} {
        puts "$::level $rule: $text"
    }
}

# The level's hardened blocks carry scan inputs; other blocks are SRAMs.
proc is_partition {inst} {
    return [expr {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"}]
}

# the shapes of a via placed at x, y, as {layer x_min y_min x_max y_max 1}
proc via_boxes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
            lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 1]
        }
    }
    return $shapes
}

# Every routed shape of a net's wire, as {layer x_min y_min x_max y_max is_via}, via boxes layer by layer.
proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $iterator $wire
    while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
        while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes {*}[via_boxes $via {*}[$shape getViaXY]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
            }
        }
    }
    odb::delete_dbWirePathItr $iterator
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    return $shapes
}

# RULE A: CLOCK LAYERS
# The core clock network is traced from the clk port through buffers, inverters and clock gates. A net
# is at the leaf level when every load is a register or latch clock pin, an SRAM clock pin or a clock
# gate's clock input. Every other net of the network (one that feeds a buffer, an inverter or a block's
# clock pin) is above the leaf level and keeps its wires on Metal4 and Metal5. Vias may stand on any
# layer, and a lower-layer wire counts as pin access when it lies within the reach of a pin of its net.
# An antenna diode is no load of the network: its pin is judged as pin access, like any other.
set clock_layers {Metal4 Metal5}
set pin_reach [to_dbu 1.0]

proc load_kind {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_partition $inst]} {
        return block
    }
    if {$master eq "sg13g2_antennanp"} {
        return diode
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        return tree
    }
    if {[regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK"} {
        return gate
    }
    if {($pin eq "CLK" && [regexp {^sg13g2_s?df} $master]) || ($pin in {GATE GATE_N} && [regexp {^sg13g2_dl} $master]) ||
        ([[$inst getMaster] isBlock] && [regexp {_CLK$} $pin])} {
        return sink
    }
    return other
}

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "$level has no clk port with a net"
}
set pending [list [$clock_port getNet]]
set seen [dict create]
set above_leaf {}
set leaf_nets 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set kind [load_kind $iterm]
        set inst [$iterm getInst]
        if {$kind eq "diode"} {
            continue
        }
        if {$kind ni {sink gate}} {
            set leaf 0
        }
        if {$kind in {tree gate other}} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {$kind eq "other"} {
            finding clock_layers "[$inst getName] ([[$inst getMaster] getName]) sits in the clock network at [[$iterm getMTerm] getName]"
        }
    }
    if {$leaf} {
        incr leaf_nets
    } else {
        lappend above_leaf $net
    }
}

set clock_violations 0
set clock_nets_failing 0
set unrouted 0
foreach net $above_leaf {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        finding clock_layers "[$net getName] has no routed wire"
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    set failing 0
    foreach shape [wire_shapes $wire] {
        lassign $shape layer x_min y_min x_max y_max is_via
        if {$is_via || $layer in $clock_layers} {
            continue
        }
        set access 0
        foreach pin $pins {
            if {$x_min >= [$pin xMin] - $pin_reach && $x_max <= [$pin xMax] + $pin_reach &&
                $y_min >= [$pin yMin] - $pin_reach && $y_max <= [$pin yMax] + $pin_reach} {
                set access 1
                break
            }
        }
        if {!$access} {
            incr clock_violations
            incr failing
            finding clock_layers "[$net getName] runs on $layer from ([microns $x_min], [microns $y_min]) to ([microns $x_max], [microns $y_max])"
        }
    }
    if {$failing} {
        incr clock_nets_failing
    }
}
if {$unrouted} {
    error "$unrouted clock nets above the leaf level have no routed wire, so the layers cannot be judged"
}
puts $report "rule clock_layers violations $clock_violations ($clock_nets_failing of [llength $above_leaf] nets above the leaf level, $leaf_nets leaf nets)"

# RULE B: PADDING
# Each cell of the padding list needs one free site on each side: a site with no cell but fill or
# decap, a row end, or another cell's padding. Blocks within a site count as cells.
set padded_masters {}
set file [open $::env(PADDING_CELLS)]
while {[gets $file line] >= 0} {
    if {![regexp {^\s*(sg13g2_\w+)\s*$} $line -> master]} {
        error "$::env(PADDING_CELLS): unparsed line: $line"
    }
    lappend padded_masters $master
}
close $file
if {![llength $padded_masters]} {
    error "$::env(PADDING_CELLS) lists no cells"
}

set site_width 0
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    break
}
if {!$site_width} {
    error "$level has no rows"
}

set occupants [dict create]
set padded {}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend blocks [$inst getBBox]
        continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "[$inst getName] is not placed"
    }
    if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend occupants [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    if {[$master getName] in $padded_masters} {
        lappend padded $inst
    }
}

set padding_violations 0
foreach inst $padded {
    set box [$inst getBBox]
    set west [expr {[$box xMin] - $site_width}]
    set east [expr {[$box xMax] + $site_width}]
    set neighbours {}
    foreach other [dict get $occupants [$box yMin]] {
        lassign $other x_min x_max name
        if {$name eq [$inst getName]} {
            continue
        }
        if {($x_max > $west && $x_min < [$box xMin]) || ($x_min < $east && $x_max > [$box xMax])} {
            lappend neighbours $name
        }
    }
    foreach other $blocks {
        if {[$other xMax] > $west && [$other xMin] < $east && [$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]} {
            lappend neighbours "a block"
        }
    }
    if {[llength $neighbours]} {
        incr padding_violations
        finding padding "[$inst getName] ([[$inst getMaster] getName]) at ([microns [$box xMin]], [microns [$box yMin]]) has no free site beside [join $neighbours {, }]"
    }
}
puts $report "rule padding violations $padding_violations ([llength $padded] cells of [llength $padded_masters] masters checked)"

# RULE C: METAL5 RESERVATION
# Tracks at y = 0 modulo 1.68 um from the level's origin belong to the chip. A Metal5 shape of any
# kind (signal wire or via, supply, pin, cell or SRAM geometry) must keep the layer's spacing from a
# minimum-width wire on each of them. Blocks are judged in their own database, and here only for
# standing on the period without a mirror about the horizontal axis.
set reserved_period [to_dbu 1.68]
set metal5 [$tech findLayer Metal5]
set keep_out [expr {[$metal5 getWidth] / 2 + [$metal5 getSpacing]}]

proc on_reserved_track {y_min y_max} {
    set first [expr {int(floor(double($y_min - $::keep_out) / $::reserved_period))}]
    for {set k $first} {$k * $::reserved_period < $y_max + $::keep_out} {incr k} {
        set track [expr {$k * $::reserved_period}]
        if {$y_min < $track + $::keep_out && $y_max > $track - $::keep_out} {
            return $track
        }
    }
    return ""
}

set metal5_violations 0
set metal5_shapes 0
proc judge_metal5 {kind owner y_min y_max x_min x_max} {
    incr ::metal5_shapes
    set track [on_reserved_track $y_min $y_max]
    if {$track ne ""} {
        incr ::metal5_violations
        finding metal5_tracks "$kind $owner at x = [microns $x_min] to [microns $x_max], y = [microns $y_min] to [microns $y_max] reaches the reserved track at y = [microns $track]"
    }
}

foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            lassign $shape layer x_min y_min x_max y_max
            if {$layer eq "Metal5"} {
                judge_metal5 wire [$net getName] $y_min $y_max $x_min $x_max
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                foreach shape [via_boxes $via {*}[$box getViaXY]] {
                    lassign $shape layer x_min y_min x_max y_max
                    if {$layer eq "Metal5"} {
                        judge_metal5 "supply via" [$net getName] $y_min $y_max $x_min $x_max
                    }
                }
            } elseif {[[$box getTechLayer] getName] eq "Metal5"} {
                judge_metal5 supply [$net getName] [$box yMin] [$box yMax] [$box xMin] [$box xMax]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "Metal5"} {
                judge_metal5 pin [$bterm getName] [$box yMin] [$box yMax] [$box xMin] [$box xMax]
            }
        }
    }
}

# cell and SRAM geometry on Metal5, pins and obstructions, by the instance's orientation; only the
# height matters to the rule
set misplaced_blocks 0
foreach inst [$block getInsts] {
    if {[is_partition $inst]} {
        set origin_y [[$inst getBBox] yMin]
        if {[$inst getOrient] ni {R0 MY} || $origin_y % $reserved_period} {
            incr metal5_violations
            incr misplaced_blocks
            finding metal5_tracks "[$inst getName] stands at y = [microns $origin_y] [$inst getOrient], off the reservation period"
        }
        continue
    }
    set master [$inst getMaster]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set placed [$inst getBBox]
    foreach box $boxes {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal5"} {
            continue
        }
        switch [$inst getOrient] {
            R0 - MY {
                set y_min [expr {[$placed yMin] + [$box yMin]}]
                set y_max [expr {[$placed yMin] + [$box yMax]}]
            }
            MX - R180 {
                set y_min [expr {[$placed yMin] + [$master getHeight] - [$box yMax]}]
                set y_max [expr {[$placed yMin] + [$master getHeight] - [$box yMin]}]
            }
            default {
                error "[$inst getName] is turned [$inst getOrient], which the rule script does not follow"
            }
        }
        judge_metal5 "[$master getName] geometry" [$inst getName] $y_min $y_max [$placed xMin] [$placed xMax]
    }
}
puts $report "rule metal5_tracks violations $metal5_violations ($metal5_shapes Metal5 shapes, $misplaced_blocks blocks off the period, keep-out [microns $keep_out] um)"
close $report

puts "Rule report of $level:"
set file [open $::env(RULE_REPORT)]
puts -nonewline [read $file]
close $file
