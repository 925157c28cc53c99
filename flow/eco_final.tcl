source flow/metal5_rule.tcl
read_db $::env(RESULTS)/14_fill.odb
set ::clock_tree_built 1
source flow/route_settings.tcl
source flow/route_layers.tcl
set block [ord::get_db_block]
set stem $::env(RESULTS)/$::env(ECO_TO)
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# PORT BUFFERS AND SLEW REPAIR ON THE FILLED LAYOUT
# Every port that switches gets a buffer of its own beside its pin, so that the level above sees one
# known cell at each pin. Drivers that miss a slew limit on the extracted wires are sized up, or get a
# buffer behind them where they are buffers already. The filler cells make room and are put back at
# the end; the nets that the edits touch are routed again, all other wires stay.
extract_corners $stem.before $route_corners
read_corner_parasitics $stem.before $route_corners
foreach corner $route_corners {
    file delete $stem.before_$corner.spef
}
file delete $stem.before.spef
remove_fillers

# Each round of edits starts an incremental route and notes every cell's master and place.
proc start_edits {} {
    global_route -start_incremental
    set ::before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}

# Only the new, resized and moved cells are placed, into the nearest free sites, with all others
# locked. The nets on their pins lose their wires and are routed again, with diodes where a rerouted
# net breaks the antenna rule, in up to three rounds.
proc route_edits {} {
    set block [ord::get_db_block]

    # clock nets that the edits added above the leaf level keep to Metal4 and Metal5 as well
    keep_net_layers [lmap net [clock_nets_above_leaves] {$net getName}] Metal4-Metal5

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before $name] && [dict get $::before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend changed $inst
        }
    }
    detailed_placement -max_displacement {1000 1000}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    connect_supplies
    check_placement -verbose

    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets $net
            }
        }
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [llength $changed] cells new, resized or moved, [llength $nets] nets to route again"

    global_route -end_incremental
    detailed_route -output_drc $::stem.drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $::stem.antenna.rpt]
    for {set round 1} {$antenna_nets && $round <= 3} {incr round} {
        repair_antennas sg13g2_antennanp -ratio_margin 20
        connect_supplies
        detailed_route -output_drc $::stem.drc.rpt -verbose 1
        set antenna_nets [check_antennas -report_file $::stem.antenna.rpt]
    }
    puts "Antenna violations after the ECO route: $antenna_nets"
}
start_edits

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_diode {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

proc is_tie {inst} {
    return [regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]
}

proc signal_pins {net} {
    return [lmap iterm [$net getITerms] {expr {[is_diode [$iterm getInst]] ? [continue] : $iterm}}]
}

# A name stem from a net or pin name, which Verilog takes as an identifier: the name's letters, digits
# and underscores, with an "n" in front where it would begin with a digit.
proc name_label {name} {
    set label [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
    return [expr {[regexp {^[0-9]} $label] ? "n$label" : $label}]
}

# A name that no cell or net of the block has yet: the stem itself, or the stem with the first free
# number appended (a net repaired in an earlier round keeps its name).
proc unused_name {stem} {
    set block [ord::get_db_block]
    set name $stem
    for {set count 2} {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {incr count} {
        set name ${stem}_$count
    }
    return $name
}

proc new_buffer {master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master [unused_name $name]]
    if {$buffer eq "NULL"} {
        error "no cell $name could be made"
    }
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Moves every pin of a net but the buffer's own onto a new net, which the buffer's output drives
# (inputs) or input reads (outputs).
proc split_net {net buffer inner_name buffer_side} {
    set inner [odb::dbNet_create [ord::get_db_block] [unused_name $inner_name]]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {$buffer_side eq "input"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

# SLEW
# The data pins over their limit at the slow corner, on the extracted wires. Each driver goes up to
# the next drive strength of its function; a buffer, or a cell with no larger size, gets a
# sg13g2_buf_4 beside it that takes over the net. Returns the number of nets repaired.
# The database net of a pin that the timer lists; a pin that the database does not hold is reported
# and left out.
proc db_net_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "Warning: [get_full_name $pin] has no net in the database and is left out"
        return NULL
    }
    return [$iterm getNet]
}

proc slow_data_nets {} {
    tee -quiet -variable report {report_check_types -max_slew -violators -corner slow}
    set nets {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
        set object [get_pins -quiet $pin]
        if {$object ne "" && ![get_property $object is_clock]} {
            set net [db_net_of $object]
            if {$net ne "NULL"} {
                lappend nets [$net getName]
            }
        }
    }
    return [lsort -unique $nets]
}

# LOAD
# Sign-off holds each output to its Liberty load limit at the slow corner. The nets whose load comes
# within 10% of their driver's limit, on the extracted wires, are repaired as slew misses are, so that
# the rerouted wires keep under it. Clock nets are the tree's and are left out. The limits are read
# from the slow corner's cell library: each output pin's own, or the library's default.
proc read_load_limits {path} {
    set file [open $path]
    set limits [dict create]
    set default ""
    set cell ""
    set pin ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            set default $value
        } elseif {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
        } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            dict set limits $cell/$pin $value
        }
    }
    close $file
    if {$default eq "" || ![dict size $limits]} {
        error "no load limits found in $path"
    }
    dict set limits default $default
    return $limits
}
set load_limits [read_load_limits [lindex $::env(SLOW_LIB_FILES) 0]]
set load_margin 0.9

proc heavy_data_nets {} {
    # Every pin whose load passes the margin of the smallest limit is listed, then held to its own.
    set_max_capacitance [expr {$::load_margin * [dict get $::load_limits default]}] [current_design]
    tee -quiet -variable report {report_check_types -max_capacitance -violators -corner slow -digits 4}
    set_max_capacitance 100 [current_design]
    set nets {}
    foreach {line pin load} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $report] {
        set object [get_pins -quiet $pin]
        if {$object eq "" || [get_property $object is_clock]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $object]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
            continue
        }
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        set limit [expr {[dict exists $::load_limits $key] ? [dict get $::load_limits $key] : [dict get $::load_limits default]}]
        if {$load > $::load_margin * $limit} {
            puts [format "Load: %s drives %.1f fF, against %.1f fF" $pin [expr {$load * 1000}] [expr {$limit * 1000}]]
            lappend nets [[$iterm getNet] getName]
        }
    }
    return [lsort -unique $nets]
}

proc repair_slew {} {
    set block [ord::get_db_block]
    set nets [lsort -unique [concat [slow_data_nets] [heavy_data_nets]]]
    foreach net_name $nets {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "slew repair: no net $net_name in the database"
        }
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$driver eq ""} {
            puts "Warning: $net_name misses its slew limit and is driven by a port"
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set family [regsub {_[0-9]+$} [$master getName] {}]
        set size [regsub {^.*_} [$master getName] {}]
        set larger {}
        foreach candidate [get_lib_cells -quiet ${family}_*] {
            set candidate_name [get_name $candidate]
            set candidate_size [regsub {^.*_} $candidate_name {}]
            set usable [expr {![llength [lmap pattern $::env(PNR_DONT_USE) {expr {[string match $pattern $candidate_name] ? 1 : [continue]}}]]}]
            if {[regexp {^[0-9]+$} $candidate_size] && $candidate_size > $size && $usable} {
                lappend larger [list $candidate_size $candidate_name]
            }
        }
        if {![is_buffer $inst] && [llength $larger]} {
            set target [lindex [lsort -integer -index 0 $larger] 0 1]
            puts "Slew: [$inst getName] ([$master getName]) on $net_name sized to $target"
            $inst swapMaster [[ord::get_db] findMaster $target]
        } else {
            lassign [$driver getAvgXY] found x y
            set label [name_label $net_name]
            set buffer [new_buffer $::buffer_master slew_buffer_$label $x $y]
            set inner [odb::dbNet_create $block [unused_name ${label}_slew]]
            $driver disconnect
            $driver connect $inner
            [$buffer findITerm A] connect $inner
            [$buffer findITerm X] connect $net
            puts "Slew: [$inst getName] ([$master getName]) on $net_name gets [$buffer getName]"
        }
    }
    return [llength $nets]
}
puts "Slew and load repair: [repair_slew] nets"

# SRAM EDGE STRIPS
# Both SRAM layouts carry their buried n-layer and n-well up to their right edge, and the kit's well
# rules then want 3.2 um of p-well (NBL.c; NBL.d and NW.b1 want less) up to the n-well of the nearest
# cell, which reaches 0.24 um past the cell's edge. The floorplan's rows stop that far beside each SRAM
# and a whole row above and below it, so the strip, past its corners too, holds no cell or fill from
# placement on; SRAM EDGE KEEP-OUT below checks that it stays so.
set keep_out [to_dbu 3.44]
set edge_strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(SRAM_MACROS)} {
        continue
    }
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] in {MY R180} ? [$box xMin] - $keep_out : [$box xMax]}]
    lappend edge_strips [list $edge [expr {[$box yMin] - $keep_out}] [expr {$edge + $keep_out}] [expr {[$box yMax] + $keep_out}]]
}

# CLOCK PIN SLEW
# Sign-off holds every register clock pin to 150 ps at the typical corner; 10 ps are kept in hand for
# the rerouted wires. The leaves that miss it were legalized far from their registers where the tree
# met full channels, or spread their registers along a whole SRAM edge. Each such leaf is split by
# position (LEAF SPLIT below), its buffers put beside their registers and the trunk net that feeds them
# run the distance on Metal4 and Metal5 instead. Beside the SRAMs no gap between padded cells takes a
# buf_16, so that becomes a buf_8.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set clock_pin_slew 0.140

# The limit on the clock network is set only while the clock pins are checked, and lifted again so that
# the data slew repair sees the libraries' limits alone.
proc slow_clock_leaves {} {
    set_max_transition -clock_path $::clock_pin_slew [all_clocks]
    tee -quiet -variable report {report_check_types -max_slew -violators -corner typ}
    set_max_transition -clock_path 100 [all_clocks]
    set nets {}
    set ::slow_clock_pins [dict create]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
        # a clock port in the list is left to the tree
        set object [get_pins -quiet $pin]
        if {$object ne "" && [get_property $object is_register_clock]} {
            set net [db_net_of $object]
            if {$net ne "NULL"} {
                lappend nets [$net getName]
                dict lappend ::slow_clock_pins [$net getName] $pin
            }
        }
    }
    return [lsort -unique $nets]
}

# A net that also feeds the tree's own buffers or a hardened block is no leaf, and moving its driver
# would shift every branch below it (at the top, two such moves of level-two buffers left 1,804 hold
# misses). Each of its pins over the limit gets a buffer of its own beside it instead.
proc feeds_tree {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [is_diode $inst]} {
            continue
        }
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $::env(SRAM_MACROS)} {
            return 1
        }
        if {[is_buffer $inst] && [llength [lmap out [$inst getITerms] {expr {[$out isOutputSignal] && [$out getNet] ne "NULL" ? $out : [continue]}}]]} {
            return 1
        }
    }
    return 0
}

proc buffer_clock_pins {net_name} {
    set block [ord::get_db_block]
    set added 0

    # a pin that has its own buffer from the first round gets a stronger one
    set driver [lindex [lmap iterm [[$block findNet $net_name] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$driver ne "" && [string match clock_pin_buffer_* [$driver getName]]} {
        set stronger [dict get {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16} \
            [[$driver getMaster] getName]]
        puts "Clock pin slew: [$driver getName] on $net_name becomes $stronger"
        $driver swapMaster [[ord::get_db] findMaster $stronger]
        return 0
    }
    foreach pin [dict get $::slow_clock_pins $net_name] {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        if {$iterm eq "NULL"} {
            puts "Warning: clock pin $pin is not in the database and is left out"
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set label [name_label $pin]
        set buffer [new_buffer $::pin_buffer_master clock_pin_buffer_$label $x $y]
        place_near $buffer $x $y
        set inner [odb::dbNet_create $block [unused_name ${label}_clock]]
        $inner setSigType CLOCK
        $iterm disconnect
        $iterm connect $inner
        [$buffer findITerm A] connect [$block findNet $net_name]
        [$buffer findITerm X] connect $inner
        puts "Clock pin slew: $pin on $net_name gets [$buffer getName]"
        incr added
    }
    return $added
}
set pin_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

proc repair_clock_net {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        puts "Warning: clock net $net_name is not in the database and is left out"
    } elseif {[feeds_tree $net]} {
        buffer_clock_pins $net_name
    } else {
        split_leaf $net_name
    }
}

# FREE SITES
# Moved and new clock cells are put by script into the nearest gap of a row that takes them: the
# legalizer, with every other cell locked, put the leaf buffers of the full channel between two SRAMs
# 160 to 300 um from their registers, at the channel's end. Each placed cell counts with one site more
# at each side (the padded cells need it), hard placement blockages and the SRAM edge strips as full.
proc build_occupancy {} {
    set block [ord::get_db_block]
    set ::free_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::free_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    if {![llength $::free_rows]} {
        error "the block has no rows"
    }
    set ::free_rows [lsort -integer -index 0 $::free_rows]
    set ::row_base [lindex $::free_rows 0 0]
    set ::row_height [expr {[lindex $::free_rows 0 1] - [lindex $::free_rows 0 0]}]
    set ::site_width [lindex $::free_rows 0 4]
    set ::occupied [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        set pad [expr {[[$inst getMaster] isBlock] ? 0 : $::site_width}]
        occupy [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    foreach strip $::edge_strips {
        occupy {*}$strip
    }
}

# Marks a box as taken in every row that it overlaps; rows are keyed by their lower edge.
proc occupy {x_min y_min x_max y_max} {
    set first [expr {int(floor(double($y_min - $::row_base) / $::row_height))}]
    set last [expr {int(ceil(double($y_max - $::row_base) / $::row_height)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend ::occupied [expr {$::row_base + $index * $::row_height}] [list $x_min $x_max]
    }
}

# The legal place nearest to a wanted lower-left corner where the master fits between the taken
# intervals of a row, as {x y orientation}; the place is taken at once.
proc free_spot {master x y} {
    set width [$master getWidth]
    set best {}
    foreach row $::free_rows {
        lassign $row y_min y_max x_min x_max site orient
        set dy [expr {abs($y_min - $y)}]
        if {[llength $best] && $dy >= [lindex $best 0]} {
            continue
        }
        set taken [expr {[dict exists $::occupied $y_min] ? [lsort -integer -index 0 [dict get $::occupied $y_min]] : {}}]
        lappend taken [list $x_max $x_max]
        set cursor $x_min
        foreach interval $taken {
            lassign $interval start end
            set gap_end [expr {min($start, $x_max)}]
            set want [expr {min(max($x, $cursor), $gap_end - $width)}]
            set want [expr {$x_min + (($want - $x_min) / $site) * $site}]
            if {$want < $cursor} {
                incr want $site
            }
            if {$want + $width <= $gap_end} {
                set cost [expr {abs($want - $x) + $dy}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $want $y_min $orient]
                }
            }
            set cursor [expr {max($cursor, $end)}]
        }
    }
    if {![llength $best]} {
        error "no free place for a [$master getName] in any row"
    }
    lassign $best cost spot_x spot_y orient
    occupy [expr {$spot_x - $::site_width}] $spot_y [expr {$spot_x + $width + $::site_width}] [expr {$spot_y + $::row_height}]
    return [list $spot_x $spot_y $orient]
}

# Puts a cell with its middle as near to a point as a free place allows; returns the distance in um.
proc place_near {inst x y} {
    set master [$inst getMaster]
    lassign [free_spot $master [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]] spot_x spot_y orient
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus PLACED
    return [to_microns [expr {abs($spot_x + [$master getWidth] / 2 - $x) + abs($spot_y + [$master getHeight] / 2 - $y)}]]
}

# CLOCK NETS WITH ROOM
proc input_loads {net} {
    return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && ![is_diode [$iterm getInst]] ? $iterm : [continue]}}]]
}

# The port at the root of a clock net, up through buffers and clock gates.
proc clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [lindex [$net getBTerms] 0]
        }
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {$driver eq ""} {
            return NULL
        }
        set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}}] 0]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return NULL
        }
        set net [$input getNet]
    }
}

# The net below a clock port, through buffers only, whose buffer driver is nearest to a point and
# which has room for one more load; the excluded net and its own subtree do not count.
proc nearest_clock_net {root x y excluded} {
    if {$root eq "NULL"} {
        return NULL
    }
    set best NULL
    set best_distance 0
    set pending [list [$root getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq $excluded} {
            continue
        }
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {$driver ne "" && [is_buffer $driver] && [input_loads $net] < 8} {
            lassign [[$driver findITerm X] getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $best
}

# LEAF SPLIT
# A leaf that misses the aim has its registers grouped along the row direction, each group at most
# leaf_span wide and tall and at most eight strong. The leaf buffer serves the first group, beside the
# middle of it; each other group gets a buffer of its own on the same trunk net, beside its own middle.
# The tree's dummy loads on the leaf go, since the leaf's load is no longer the one they balanced.
# A leaf that misses again is split at half the span.
set leaf_span [dict create]
proc split_leaf {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set driver NULL
    set registers {}
    set dummies {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] is_register_clock]} {
            lassign [$iterm getAvgXY] found x y
            lappend registers [list $x $y $iterm]
        } elseif {[is_buffer $inst] && ![llength [lmap out [$inst getITerms] {expr {[$out isOutputSignal] && [$out getNet] ne "NULL" ? $out : [continue]}}]]} {
            lappend dummies $inst
        }
    }
    if {$driver eq "NULL" || ![is_buffer $driver] || ![llength $registers]} {
        puts "Warning: clock net $net_name misses the slew limit and has no leaf buffer to move"
        return 0
    }
    set trunk [[$driver findITerm A] getNet]
    if {$trunk eq "NULL"} {
        error "leaf buffer [$driver getName] has no input net"
    }
    set span [to_dbu [expr {[dict exists $::leaf_span $net_name] ? [dict get $::leaf_span $net_name] / 2.0 : 60.0}]]

    # groups along x, the direction of the rows and of the SRAMs' pin edges
    set groups {}
    set group {}
    foreach register [lsort -integer -index 0 $registers] {
        set trial [concat $group [list $register]]
        set xs [lmap entry $trial {lindex $entry 0}]
        set ys [lmap entry $trial {lindex $entry 1}]
        if {[llength $group] && ([llength $trial] > 8 || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $span
                || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span)} {
            lappend groups $group
            set trial [list $register]
        }
        set group $trial
    }
    lappend groups $group

    # The trunk net keeps to the fanout limit of 8: with less room, the registers are shared out
    # evenly by position over as many buffers as it takes. A full trunk keeps the groups, and each
    # group but the largest takes its clock from the nearest net of the same clock that has room
    # (at the top a lockup latch stood 1,264 um from its ring clock leaf, on a full trunk).
    set room [expr {8 - [input_loads $trunk]}]
    set sources {}
    if {$room == 0 && [llength $groups] > 1} {
        set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
        set kept [list [lindex $groups 0]]
        foreach group [lrange $groups 1 end] {
            set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
            set source [nearest_clock_net [clock_root $trunk] $x $y $net]
            if {$source eq "NULL"} {
                lset kept 0 [concat [lindex $kept 0] $group]
            } else {
                lappend kept $group
                lappend sources $source
                puts "Clock pin slew: [llength $group] registers of $net_name take their clock from [$source getName]"
            }
        }
        set groups $kept
    } elseif {[llength $groups] - 1 > $room} {
        set sorted [concat {*}$groups]
        set count [expr {$room + 1}]
        set size [expr {int(ceil(double([llength $sorted]) / $count))}]
        set groups {}
        for {set index 0} {$index < $count} {incr index} {
            set members [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
            if {[llength $members]} {
                lappend groups $members
            }
        }
        puts "Clock pin slew: [$trunk getName] takes [expr {$count - 1}] more loads, so $net_name is split in [llength $groups]"
    }

    foreach dummy $dummies {
        puts "Clock pin slew: dummy load [$dummy getName] taken off $net_name"
        odb::dbInst_destroy $dummy
    }
    if {[[$driver getMaster] getWidth] > [$::leaf_master getWidth]} {
        $driver swapMaster $::leaf_master
    }
    set label [name_label $net_name]
    set index 0
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
        if {$index == 0} {
            set buffer $driver
            set leaf_net $net_name
        } else {
            set master [expr {[llength $group] > 4 ? $::leaf_master : $::pin_buffer_master}]
            set buffer [odb::dbInst_create $block $master [unused_name clock_leaf_$label]]
            set inner [odb::dbNet_create $block [unused_name ${label}_leaf]]
            $inner setSigType CLOCK
            [$buffer findITerm A] connect [expr {[llength $sources] ? [lindex $sources $index-1] : $trunk}]
            [$buffer findITerm X] connect $inner
            foreach entry $group {
                set iterm [lindex $entry 2]
                $iterm disconnect
                $iterm connect $inner
            }
            set leaf_net [$inner getName]
        }
        set distance [place_near $buffer $x $y]
        puts [format "Clock pin slew: %s (%s) drives %d registers of %s, %.1f um from their middle" \
            [$buffer getName] [[$buffer getMaster] getName] [llength $group] $net_name $distance]
        dict set ::leaf_span $leaf_net [to_microns $span]
        dict set ::moved_leaves [$buffer getName] [list $x $y]
        incr index
    }
    return [llength $groups]
}

set moved_leaves {}
set leaf_nets [slow_clock_leaves]
build_occupancy
foreach net_name $leaf_nets {
    repair_clock_net $net_name
}
puts "Clock pin slew: [llength $leaf_nets] leaf nets over [format %.3f $clock_pin_slew] ns at the typical corner, [dict size $moved_leaves] leaf buffers moved"

# PORTS
# Clock ports are left to the tree. A port whose only cell is a buffer (such as a hold delay cell) has
# one; antenna diodes do not count. An input that reaches no cell, or an output held by a tie cell,
# does not switch.
set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set clock_ports [lmap port [all_inputs] {expr {[get_full_name $port] in $data_inputs ? [continue] : [get_full_name $port]}}]
puts "Clock ports, left unbuffered: $clock_ports"
set port_buffers 0
set port_skipped {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
        continue
    }
    set pins [signal_pins $net]
    set direction [$bterm getIoType]
    if {$direction eq "INPUT"} {
        if {![llength $pins] || ([llength $pins] == 1 && [is_buffer [[lindex $pins 0] getInst]])} {
            lappend port_skipped $name
            continue
        }
    } elseif {$direction eq "OUTPUT"} {
        set drivers [lmap iterm $pins {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $drivers] != 1} {
            error "output port $name has [llength $drivers] drivers"
        }
        if {[is_tie [lindex $drivers 0]] || ([llength $pins] == 1 && [is_buffer [lindex $drivers 0]])} {
            lappend port_skipped $name
            continue
        }
    } else {
        error "port $name is [$direction], which the ECO does not buffer"
    }
    set label [name_label $name]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$buffer_master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$buffer_master getHeight] / 2}]
    set buffer [new_buffer $buffer_master port_buffer_$label $x $y]
    split_net $net $buffer port_${label}_inner [expr {$direction eq "INPUT" ? "input" : "output"}]
    incr port_buffers
}
puts "Port buffers: $port_buffers added; [llength $port_skipped] ports have one or do not switch: $port_skipped"

# SRAM EDGE KEEP-OUT
# The strips are laid out before the clock repairs below, which keep clear of them. A cell that stands
# in one stops the stage.
proc in_strip {inst} {
    set box [$inst getBBox]
    foreach strip $::edge_strips {
        lassign $strip x_min y_min x_max y_max
        if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
            return 1
        }
    }
    return 0
}

set strip_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [in_strip $inst]} {
        lappend strip_cells [$inst getName]
    }
}
puts "SRAM edge keep-out: [llength $edge_strips] strips, [llength $strip_cells] cells in them"
if {[llength $strip_cells]} {
    error "[llength $strip_cells] cells stand in an SRAM edge strip: [lrange $strip_cells 0 9]"
}

# PLACE AND ROUTE
proc extract_again {} {
    extract_corners $::stem.after $::route_corners
    read_corner_parasitics $::stem.after $::route_corners
    foreach corner $::route_corners {
        file delete $::stem.after_$corner.spef
    }
    file delete $::stem.after.spef
}

proc report_leaves {} {
    dict for {name target} $::moved_leaves {
        set inst [[ord::get_db_block] findInst $name]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        puts [format "%s (%s) placed %.1f um from the middle of its registers" $name [[$inst getMaster] getName] \
            [to_microns [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]]]
    }
}

route_edits
report_leaves

# SECOND ROUND
# Rerouting moves neighbouring wires too, so the clock and data pins are timed again on the extracted
# ECO route.
extract_again
set leaf_nets [slow_clock_leaves]
start_edits
build_occupancy
foreach net_name $leaf_nets {
    repair_clock_net $net_name
}
puts "Second round: [llength $leaf_nets] clock leaves and [repair_slew] data nets over their slew or load limits"
route_edits
report_leaves
extract_again

# PORT REGISTER ALIGNMENT
# The registers on both sides of a slice port must meet within the spine's transfer budget of 0.30 ns.
# The tree was balanced on placement estimates, and on the extracted routes of release 1.1 the port
# registers spread over 0.22 ns in the slice and 0.28 ns at the top, while the top's alignment with the
# slices, also made on estimates, was 0.12 ns off. The clock pins under one leaf arrive within a few
# picoseconds of each other, so the leaves are aligned here, on the extracted routes at the slow corner.
# Port registers get leaves of their own first: a leaf that also drives other registers hands its port
# registers to a new leaf on the same net above, so that a delay for them leaves the others alone (at the
# top, delaying such shared leaves moved the ACK output registers and cost their outputs 0.17 ns). A port
# register on a clock gate's net or on a net that also feeds the tree gets a buffer of its own instead.
# Every group that comes earlier than the aim by more than the tolerance then gets a delay cell ahead of
# its clock input, chosen by the gap, and later rounds change that cell by the gain measured on the new
# routes, or add another. The aim lies a little below the latest group, which bounds the spread and the
# delay added. At the top each slice is one more group, its clock pin with the middle of its view's
# latency range, aimed at the middle of the top's own port registers.
source flow/port_registers.tcl
set hardened_blocks [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $::env(SRAM_MACROS) ? $inst : [continue]}
}]
set align_tolerance 0.02
set align_headroom 0.05
set align_rounds 5

# Cells are added in the first two rounds and changed in the later ones. At the top a chain may also
# grow in the third round: at 1.3, 24 single port registers of the parser and the ACK builder kept two
# buffers each after the second round, about 0.2 ns below the aim, since no change of the last buffer
# closed the gap, and flat timing read 0.3005 ns of skew. Cells added as late as the fourth round
# overshot the aim by 0.1 ns with no round left to mend it.
set align_insert_rounds [expr {[llength $hardened_blocks] ? 3 : 2}]

# Delay cells by the gain that they gave ahead of a leaf in the first gated layouts, the largest last;
# each level measures its own in the first round. A single register's cell drives its clock pin, so it
# is a buffer.
set delay_ladder {sg13g2_buf_4 sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set buffer_ladder {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_1 sg13g2_buf_2}
set delay_gain [dict create sg13g2_buf_8 0.06 sg13g2_buf_4 0.09 sg13g2_buf_1 0.12 sg13g2_buf_2 0.14 \
    sg13g2_dlygate4sd1_1 0.26 sg13g2_dlygate4sd2_1 0.35]

proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "[$inst getName] has no connected clock input"
}

proc is_clock_gate {inst} {
    return [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    return [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
}

# The port register clock pins by the net that clocks them, each as {database pin, timer pin}.
proc port_registers_by_net {} {
    set pins [expr {[llength $::hardened_blocks] ? [block_port_register_pins $::hardened_blocks] : [level_port_register_pins]}]
    set by_net [dict create]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend by_net [$iterm getNet] [list $iterm $pin]
    }
    return $by_net
}

# Port registers that share a buffer leaf with other registers move to a new leaf of the same master on
# the net above it, placed at their middle, where that net has room; returns the leaves made.
proc split_port_leaves {} {
    set block [ord::get_db_block]
    set made 0
    dict for {net entries} [port_registers_by_net] {
        set iterms [lmap entry $entries {lindex $entry 0}]
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer $driver] || [feeds_tree $net]} {
            continue
        }
        if {[input_loads $net] == [llength $iterms]} {
            continue
        }
        set above [[clock_input $driver] getNet]
        if {[input_loads $above] >= 8} {
            continue
        }
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set x [expr {$x / [llength $iterms]}]
        set y [expr {$y / [llength $iterms]}]
        set label [name_label [$driver getName]]
        set leaf [new_buffer [$driver getMaster] clock_leaf_port_$label $x $y]
        place_near $leaf $x $y
        set output [odb::dbNet_create $block [unused_name ${label}_port_clock]]
        $output setSigType CLOCK
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $output
        }
        [$leaf findITerm A] connect $above
        [$leaf findITerm X] connect $output
        incr made
    }
    return $made
}

# The groups to align, each as {kind object pins}: a leaf cell with the port register clock pins that it
# drives, a single port register, or a slice with its clock pin.
proc alignment_groups {} {
    set groups [dict create]
    dict for {net entries} [port_registers_by_net] {
        set driver [net_driver $net]
        if {$driver eq "" || !([is_buffer $driver] || [is_clock_gate $driver])} {
            error "port register [get_full_name [lindex $entries 0 1]] is not driven by a clock buffer or gate"
        }
        if {![feeds_tree $net] && [input_loads $net] == [llength $entries]} {
            dict set groups $driver [list leaf $driver [lmap entry $entries {lindex $entry 1}]]
        } else {
            foreach entry $entries {
                lassign $entry iterm pin
                dict set groups $iterm [list register $iterm [list $pin]]
            }
        }
    }
    foreach inst $::hardened_blocks {
        dict set groups $inst [list block $inst [list [get_pins [$inst getName]/clk]]]
    }
    return $groups
}

# A group's arrival: its latest port register, or for a slice its clock pin plus the middle of the latency
# range of its view.
proc group_arrival {group} {
    lassign $group kind object pins
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    return [expr {$kind eq "block" ? $latest + $::block_latency_middle : $latest}]
}

proc group_name {group} {
    lassign $group kind object
    return [expr {$kind eq "register" ? "[[$object getInst] getName]/[[$object getMTerm] getName]" : [$object getName]}]
}

# The pin that a group's delay cell goes ahead of: the leaf's clock input, the clock input of the driver
# of a slice's clock pin, or a single register's own clock pin.
proc delay_input {group} {
    lassign $group kind object
    if {$kind eq "leaf"} {
        return [clock_input $object]
    }
    if {$kind eq "block"} {
        return [clock_input [net_driver [[$object findITerm clk] getNet]]]
    }
    return $object
}

proc insert_delay {group master_name} {
    set block [ord::get_db_block]
    set input [delay_input $group]
    lassign [$input getAvgXY] found x y
    set label [name_label [group_name $group]]
    set cell [new_buffer [[ord::get_db] findMaster $master_name] clock_leaf_delay_$label $x $y]
    place_near $cell $x $y
    set feed [$input getNet]
    set net [odb::dbNet_create $block [unused_name ${label}_clock_delay]]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$cell findITerm A] connect $feed
    [$cell findITerm X] connect $net
    return $cell
}

# The ladder member whose expected gain comes nearest to a wanted one.
proc nearest_rung {ladder wanted} {
    set best ""
    foreach master $ladder {
        set error [expr {abs([dict get $::delay_gain $master] - $wanted)}]
        if {$best eq "" || $error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    return $best
}

# The aim of each group: a little below the latest of the level's own groups, and for a slice the
# middle of the range that the level's own groups will then take.
proc group_aims {groups arrivals} {
    set own [dict filter $arrivals script {key arrival} {expr {[lindex [dict get $groups $key] 0] ne "block"}}]
    set aim [expr {[tcl::mathfunc::max {*}[dict values $own]] - $::align_headroom}]
    set block_aim [expr {$aim + ($::align_headroom - $::align_tolerance) / 2}]
    set blocks [dict filter $arrivals script {key arrival} {expr {[lindex [dict get $groups $key] 0] eq "block"}}]
    if {[dict size $blocks] && [tcl::mathfunc::max {*}[dict values $blocks]] > $block_aim + $::align_tolerance} {
        set shift [expr {[tcl::mathfunc::max {*}[dict values $blocks]] - $block_aim - $::align_tolerance}]
        set aim [expr {$aim + $shift}]
        set block_aim [expr {$block_aim + $shift}]
    }
    return [dict map {key group} $groups {expr {[lindex $group 0] eq "block" ? $block_aim : $aim}}]
}

if {[llength $hardened_blocks]} {
    set file [open $::env(BLOCK_LATENCY)]
    set text [read $file]
    close $file
    if {![regexp {port_register_latency [0-9.]+ ns over [0-9]+ clock pins, from ([0-9.]+) to ([0-9.]+)} $text -> block_latency_earliest block_latency_latest]} {
        error "$::env(BLOCK_LATENCY) gives no port register latency range"
    }
    set block_latency_middle [expr {($block_latency_earliest + $block_latency_latest) / 2}]
}

proc arrival_spread {groups arrivals} {
    set values {}
    dict for {key arrival} $arrivals {
        if {[lindex [dict get $groups $key] 0] eq "block"} {
            lappend values [expr {$arrival - ($::block_latency_latest - $::block_latency_earliest) / 2}] [expr {$arrival + ($::block_latency_latest - $::block_latency_earliest) / 2}]
        } else {
            lappend values $arrival
        }
    }
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
if {![llength $hardened_blocks]} {
    set block_latency_earliest 0
    set block_latency_latest 0
}

start_edits
build_occupancy
puts "Port register alignment: [split_port_leaves] leaves of their own for port registers on shared leaves"
route_edits
extract_again

set groups [alignment_groups]
set arrivals [dict map {key group} $groups {group_arrival $group}]
set aims [group_aims $groups $arrivals]
set spread_before [arrival_spread $groups $arrivals]
set delays [dict create]
set swaps [dict create]
set settled [dict create]
puts [format "Port register alignment: %d groups (%d leaves, %d single registers, %d blocks), spread %.3f ns" \
    [dict size $groups] {*}[lmap kind {leaf register block} {llength [dict keys [dict filter $groups script {key group} {expr {[lindex $group 0] eq $kind}}]]}] $spread_before]
for {set round 1} {$round <= $align_rounds} {incr round} {
    start_edits
    build_occupancy
    set inserted 0
    set changed 0
    set added_cells {}

    # a change of the last round that took its group further from the aim is undone, and the group is
    # left as it then stands
    dict for {key change} $swaps {
        lassign $change cell master before
        if {abs([dict get $aims $key] - [dict get $arrivals $key]) > abs([dict get $aims $key] - $before) + 0.005} {
            $cell swapMaster [[ord::get_db] findMaster $master]
            dict set settled $key 1
            incr changed
        }
    }
    set swaps [dict create]
    dict for {key group} $groups {
        set gap [expr {[dict get $aims $key] - [dict get $arrivals $key]}]
        set ladder [expr {[lindex $group 0] eq "register" ? $::buffer_ladder : $::delay_ladder}]
        if {[dict exists $settled $key]} {
            continue
        }
        if {[dict exists $delays $key]} {
            # the last cell of the group's chain takes the rest of the gap, or another cell is added
            set cell [lindex [dict get $delays $key] end]
            set master [[$cell getMaster] getName]
            if {abs($gap) <= $align_tolerance} {
                continue
            }
            set wanted [expr {[dict get $::delay_gain $master] + $gap}]
            set last [lindex $ladder end]
            if {$round <= $align_insert_rounds && $wanted > [dict get $::delay_gain $last] + $align_tolerance} {
                if {$master ne $last} {
                    $cell swapMaster [[ord::get_db] findMaster $last]
                }
                set rest [expr {$wanted - [dict get $::delay_gain $last]}]
                dict lappend delays $key [insert_delay $group [nearest_rung $ladder $rest]]
                incr inserted
            } else {
                set rung [nearest_rung $ladder $wanted]
                if {$rung ne $master} {
                    dict set swaps $key [list $cell $master [dict get $arrivals $key]]
                    $cell swapMaster [[ord::get_db] findMaster $rung]
                    incr changed
                }
            }
        } elseif {$round <= $align_insert_rounds && $gap > $align_tolerance} {
            set cell [insert_delay $group [nearest_rung $ladder [expr {min($gap, [dict get $::delay_gain [lindex $ladder end]])}]]]
            dict set delays $key [list $cell]
            lappend added_cells $cell
            incr inserted
        }
    }
    if {!$inserted && !$changed} {
        break
    }
    route_edits
    extract_again

    # the gains of the cells that this round added alone are measured on the new routes and taken, by
    # their median, for the next round's choice
    set gains [dict create]
    set new_arrivals [dict map {key group} $groups {group_arrival $group}]
    dict for {key cells} $delays {
        if {[llength $cells] == 1 && [lindex $cells 0] in $added_cells} {
            set master [[[lindex $cells 0] getMaster] getName]
            dict lappend gains $master [expr {[dict get $new_arrivals $key] - [dict get $arrivals $key]}]
        }
    }
    dict for {master measured} $gains {
        if {[llength $measured] >= 3} {
            set sorted [lsort -real $measured]
            dict set delay_gain $master [lindex $sorted [expr {[llength $sorted] / 2}]]
            puts [format "Port register alignment: %s gains %.3f ns (median of %d)" $master [dict get $delay_gain $master] [llength $measured]]
        }
    }
    set arrivals $new_arrivals
    set order [lsort -real -stride 2 -index 1 $arrivals]
    puts [format "Port register alignment round %d: %d delay cells added, %d changed; spread %.3f ns, earliest %s at %.3f, latest %s at %.3f" \
        $round $inserted $changed [arrival_spread $groups $arrivals] [group_name [dict get $groups [lindex $order 0]]] [lindex $order 1] \
        [group_name [dict get $groups [lindex $order end-1]]] [lindex $order end]]
}
puts [format "Port register alignment: %d delay cells ahead of %d groups; spread %.3f ns, %.3f before" \
    [llength [concat {*}[dict values $delays]]] [dict size $delays] [arrival_spread $groups $arrivals] $spread_before]

# HOLD
# The moved leaves shift their registers' clocks, so hold is timed again at the fast corner on the
# extracted ECO route and repaired with the margin of the earlier rounds.
proc report_state {stage} {
    puts [format "%s: %d clock leaves over %.3f ns at the typical corner, %d data nets over their slew limits, %d within %.0f%% of their load limits; setup %.3f (TNS %.3f) ns at the slow corner, hold %.3f (TNS %.3f) ns at the fast one" \
        $stage [llength [slow_clock_leaves]] $::clock_pin_slew [llength [slow_data_nets]] [llength [heavy_data_nets]] [expr {100 * (1 - $::load_margin)}] {*}[corner_slacks]]
}

report_state "After the ECO route"
if {[lindex [corner_slacks] 2] < 0.05} {
    start_edits
    repair_timing -hold -hold_margin 0.05
    route_edits
    extract_again
    report_state "After the hold repair"
}

# OUTPUT HOLD AT THE TOP
# The top's outputs are the chip's, and their zero minimum delay counts from the clock arrival at a
# reference register. With the 5% early and late derates that arrival spreads by a tenth of the
# latency, and a timer may take either end and another register: flat timing read -0.109 ns where
# this flow read +0.074 ns, a seventh of the latency apart, and still -0.027 ns with a tenth in hand.
# Each output of a level with hardened blocks whose hold slack is under the margin plus a fifth of
# the top registers' mean latency at the fast corner has the buffer that drives it alone replaced by
# the smallest delay cell that covers it. Most have over 3 ns of setup to spare.
if {[llength $hardened_blocks]} {
    set latencies {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        lappend latencies [get_property $pin arrival_min_rise]
    }
    set output_margin [expr {0.05 + 0.2 * [tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    start_edits
    set slowed {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set driver [lindex [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {$driver eq "" || ![is_buffer $driver] || [llength [signal_pins [$bterm getNet]]] != 1} {
            continue
        }
        foreach cell $delay_cells {
            if {[get_property $port slack_min] >= $output_margin} {
                break
            }
            $driver swapMaster [[ord::get_db] findMaster $cell]
        }
        if {[[$driver getMaster] getName] in $delay_cells} {
            lappend slowed "$name ([[$driver getMaster] getName])"
        }
    }
    puts [format "Output hold: %d outputs under %.3f ns of hold slack get a delay cell: %s" [llength $slowed] $output_margin $slowed]
    if {[llength $slowed]} {
        route_edits
        extract_again
        report_state "After the output delay cells"
    }

    # SETUP AFTER THE DELAY CELLS
    # A delay cell adds about 1 ns, which an output with a long path behind its buffer cannot spare:
    # at 1.3 ack_data[49], from the ACK builder's beat select, read -0.139 ns here and -0.124 ns in flat
    # timing. Gates on such paths are sized up in place, and hold is repaired again if that took it
    # under its margin.
    if {[llength $slowed] && [lindex [corner_slacks] 0] < 0.1} {
        report_checks -path_delay max -group_path_count 3 -format end
        start_edits
        repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap"
        route_edits
        extract_again
        report_state "After the setup sizing"
        if {[lindex [corner_slacks] 2] < 0.05} {
            start_edits
            repair_timing -hold -hold_margin 0.05
            route_edits
            extract_again
            report_state "After the second hold repair"
        }
    }
}

# CLOCK PIN ACCESS
# Clock nets above the leaf level keep to Metal4 and Metal5 but for the ways into their pins, which the
# manufacturability rule counts within 1 um of a pin. The tree's nets carry a double-spacing rule, and
# where another net's Metal4 wire runs within that spacing of the track over a pin, the router left the
# pin on Metal3 or Metal2 for a Metal4 track 1.3 to 2.8 um off: three such nets in the slice and three
# at the top. Without the rule on every tree net the router climbed at each pin, but the extra coupling
# on the long branches cost the top 0.33 ns of setup and spread the port registers by 0.05 ns more
# (runs/21). So only a net that runs on a lower layer away from its pins loses the rule, with the tree
# nets whose wires pass within 3 um of that piece, and their wires are routed again in the closing
# rounds below.
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $iterator $wire
    while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
        while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![$shape isVia]} {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $iterator
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    return $boxes
}

# The net's pieces on Metal2 or Metal3 that lie beyond the reach of every pin of the net.
proc wire_jogs {net reach} {
    set pins [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    set jogs {}
    foreach box [wire_boxes $net] {
        lassign $box layer x_min y_min x_max y_max
        if {$layer in {Metal4 Metal5}} {
            continue
        }
        set near 0
        foreach pin $pins {
            if {$x_min >= [$pin xMin] - $reach && $x_max <= [$pin xMax] + $reach &&
                $y_min >= [$pin yMin] - $reach && $y_max <= [$pin yMax] + $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend jogs [list $x_min $y_min $x_max $y_max]
        }
    }
    return $jogs
}

# The tree nets that jog, each with its pieces; the tree nets whose wires come within a distance of a piece.
proc jogging_clock_nets {tree_nets} {
    set jogging [dict create]
    foreach net $tree_nets {
        set jogs [wire_jogs $net [to_dbu 1.0]]
        if {[llength $jogs]} {
            dict set jogging $net $jogs
            foreach jog $jogs {
                puts [format "Clock pin access: %s runs on Metal2 or Metal3 from (%.3f, %.3f) to (%.3f, %.3f)" [$net getName] \
                    {*}[lmap value $jog {to_microns $value}]]
            }
        }
    }
    return $jogging
}

proc clock_neighbours {tree_nets jogging distance} {
    set neighbours {}
    foreach net $tree_nets {
        if {[dict exists $jogging $net] || [$net getNonDefaultRule] eq "NULL"} {
            continue
        }
        set close 0
        foreach box [wire_boxes $net] {
            lassign $box layer x_min y_min x_max y_max
            dict for {jogging_net jogs} $jogging {
                foreach jog $jogs {
                    lassign $jog jog_x_min jog_y_min jog_x_max jog_y_max
                    if {$x_min <= $jog_x_max + $distance && $x_max >= $jog_x_min - $distance &&
                        $y_min <= $jog_y_max + $distance && $y_max >= $jog_y_min - $distance} {
                        set close 1
                        break
                    }
                }
                if {$close} {
                    break
                }
            }
            if {$close} {
                break
            }
        }
        if {$close} {
            lappend neighbours $net
        }
    }
    return $neighbours
}

# CLOSING ROUNDS
# The output delay cells and the clock pin access route nets again, and the moved wires brought eight
# data nets of the top within 10% of their load limits, three of them over at sign-off (runs/21). Each
# closing round repairs the data nets over their slew limits or within the load margin, as the first
# rounds do, together with the tree nets that jog, until neither is left, in up to three rounds.
# A tree net that jogs again after a round without the rule is blocked by other wires: every signal net
# with a wire within 3 um of its piece is routed again with it. The pin buffer of the top's slice 2 kept
# a 2.1 um piece on Metal3 through three rounds that rerouted only tree nets.
proc wire_neighbours {jogging distance} {
    set neighbours {}
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $jogging $net] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set close 0
        foreach box [wire_boxes $net] {
            lassign $box layer x_min y_min x_max y_max
            dict for {jogging_net jogs} $jogging {
                foreach jog $jogs {
                    lassign $jog jog_x_min jog_y_min jog_x_max jog_y_max
                    if {$x_min <= $jog_x_max + $distance && $x_max >= $jog_x_min - $distance &&
                        $y_min <= $jog_y_max + $distance && $y_max >= $jog_y_min - $distance} {
                        set close 1
                        break
                    }
                }
                if {$close} {
                    break
                }
            }
            if {$close} {
                break
            }
        }
        if {$close} {
            lappend neighbours $net
        }
    }
    return $neighbours
}

set jogged_before {}
for {set round 1} {$round <= 3} {incr round} {
    set late_nets [lsort -unique [concat [slow_data_nets] [heavy_data_nets]]]
    set tree_nets [clock_nets_above_leaves]
    set jogging [jogging_clock_nets $tree_nets]
    if {![llength $late_nets] && ![dict size $jogging]} {
        break
    }
    start_edits
    set nets [concat [dict keys $jogging] [clock_neighbours $tree_nets $jogging [to_dbu 3.0]]]
    set stubborn [dict filter $jogging script {net jogs} {expr {$net in $jogged_before}}]
    if {[dict size $stubborn]} {
        set blocking [wire_neighbours $stubborn [to_dbu 3.0]]
        puts "Closing round $round: [dict size $stubborn] tree nets jog again; [llength $blocking] nets beside them are routed again too"
        set nets [lsort -unique [concat $nets $blocking]]
    }
    set jogged_before [dict keys $jogging]
    foreach net $nets {
        $net setNonDefaultRule NULL
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "Closing round $round: [dict size $jogging] tree nets that jog and [expr {[llength $nets] - [dict size $jogging]}] beside them lose the double-spacing rule and are routed again; [repair_slew] data nets over their slew or load limits"
    route_edits
    extract_again
    report_state "After closing round $round"
}
set late_nets [lsort -unique [concat [slow_data_nets] [heavy_data_nets]]]
set jogging [jogging_clock_nets [clock_nets_above_leaves]]
puts "After the closing rounds: [dict size $jogging] clock nets run on Metal2 or Metal3 away from their pins, [llength $late_nets] data nets miss their slew or load limits"

# FILLER CELLS
# Fill that the placer put into an SRAM edge strip is taken out again; any other cell there stops the stage.
filler_placement $fillers
set strip_fill 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [in_strip $inst]} {
        if {[[$inst getMaster] getName] ni $fillers} {
            error "[$inst getName] stands in the keep-out strip beside an SRAM"
        }
        odb::dbInst_destroy $inst
        incr strip_fill
    }
}
puts "Fill cells taken out of the SRAM edge strips: $strip_fill"
connect_supplies
check_placement -verbose
if {[check_metal5_reservation]} {
    error "supply or pin shapes on reserved Metal5 tracks"
}

write_db $stem.odb
write_def $stem.def
write_verilog -remove_cells $fillers $stem.v
