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

proc new_buffer {master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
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
    set inner [odb::dbNet_create [ord::get_db_block] $inner_name]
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

proc repair_slew {} {
    set block [ord::get_db_block]
    set nets [slow_data_nets]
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
            set label [string trim [regsub -all {[^A-Za-z0-9]+} $net_name _] _]
            set buffer [new_buffer $::buffer_master slew_buffer_$label $x $y]
            set inner [odb::dbNet_create $block ${label}_slew]
            $driver disconnect
            $driver connect $inner
            [$buffer findITerm A] connect $inner
            [$buffer findITerm X] connect $net
            puts "Slew: [$inst getName] ([$master getName]) on $net_name gets [$buffer getName]"
        }
    }
    return [llength $nets]
}
puts "Slew repair: [repair_slew] nets"

# CLOCK PIN SLEW
# Sign-off holds every register clock pin to 150 ps at the typical corner; 10 ps are kept in hand for
# the rerouted wires. The leaves that miss it were legalized far from their registers where the tree
# met full channels. Each such leaf buffer moves beside the register nearest the middle of its
# registers (a dummy load of the tree may lie far off), and the trunk net that feeds it runs the
# distance on Metal4 and Metal5 instead. Beside the SRAMs no gap between padded cells takes a buf_16,
# so that becomes a buf_8.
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
        set label [string trim [regsub -all {[^A-Za-z0-9]+} $pin _] _]
        set buffer [new_buffer $::pin_buffer_master clock_pin_buffer_$label $x $y]
        set inner [odb::dbNet_create $block ${label}_clock]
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
        move_leaf $net_name
    }
}

proc move_leaf {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    set driver NULL
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] is_register_clock]} {
            lappend registers [lrange [$iterm getAvgXY] 1 2]
        }
    }
    if {$driver eq "NULL" || ![is_buffer $driver] || ![llength $registers]} {
        puts "Warning: clock net $net_name misses the slew limit and has no leaf buffer to move"
        return 0
    }
    # A leaf that misses again after its move has its dummy loads, cells of the tree with no output,
    # brought to its buffer as well.
    if {[dict exists $::moved_leaves [$driver getName]]} {
        set dummies 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $driver || [llength [lmap out [$inst getITerms] {expr {[$out isOutputSignal] && [$out getNet] ne "NULL" ? $out : [continue]}}]]} {
                continue
            }
            $inst setLocation {*}[$driver getLocation]
            incr dummies
        }
        if {!$dummies} {
            puts "Warning: clock net $net_name misses the slew limit with its leaf buffer moved already"
        }
        return $dummies
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $registers {lindex $point 0}]] / [llength $registers]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $registers {lindex $point 1}]] / [llength $registers]}]
    set nearest [lindex [lsort -real -index 0 [lmap point $registers {
        list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] {*}$point
    }]] 0]
    if {[[$driver getMaster] getWidth] > [$::leaf_master getWidth]} {
        $driver swapMaster $::leaf_master
    }
    set master [$driver getMaster]
    $driver setLocation [expr {[lindex $nearest 1] - [$master getWidth] / 2}] [expr {[lindex $nearest 2] - [$master getHeight] / 2}]
    dict set ::moved_leaves [$driver getName] [lrange $nearest 1 2]
    return 1
}

set moved_leaves {}
set leaf_nets [slow_clock_leaves]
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
    set label [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$buffer_master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$buffer_master getHeight] / 2}]
    set buffer [new_buffer $buffer_master port_buffer_$label $x $y]
    split_net $net $buffer port_${label}_inner [expr {$direction eq "INPUT" ? "input" : "output"}]
    incr port_buffers
}
puts "Port buffers: $port_buffers added; [llength $port_skipped] ports have one or do not switch: $port_skipped"

# SRAM EDGE KEEP-OUT
# Both SRAM layouts carry their buried n-layer and n-well up to their right edge, and the kit's well rules
# then want 3.2 um of p-well (NBL.c; NBL.d and NW.b1 want less) up to the n-well of the nearest cell,
# which reaches 0.24 um past the cell's edge. A placement blockage keeps that strip beside each SRAM,
# and past its corners, free of cells and fill; the cells standing in it move along their rows.
set keep_out [to_dbu 3.44]
set edge_strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(SRAM_MACROS)} {
        continue
    }
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] in {MY R180} ? [$box xMin] - $keep_out : [$box xMax]}]
    set strip [list $edge [expr {[$box yMin] - $keep_out}] [expr {$edge + $keep_out}] [expr {[$box yMax] + $keep_out}]]
    odb::dbBlockage_create $block {*}$strip
    lappend edge_strips $strip
}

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

set strip_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [in_strip $inst]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $keep_out}] $y
        incr strip_cells
    }
}
puts "SRAM edge keep-out: [llength $edge_strips] strips, $strip_cells cells moved out"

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
        lassign [$inst getLocation] x y
        puts [format "%s (%s) placed %.1f um from its target" $name [[$inst getMaster] getName] \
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
foreach net_name $leaf_nets {
    repair_clock_net $net_name
}
puts "Second round: [llength $leaf_nets] clock leaves and [repair_slew] data nets over their slew limits"
route_edits
report_leaves
extract_again

# HOLD
# The moved leaves shift their registers' clocks, so hold is timed again at the fast corner on the
# extracted ECO route and repaired with the margin of the earlier rounds.
proc report_state {stage} {
    puts [format "%s: %d clock leaves over %.3f ns at the typical corner, %d data nets over their slew limits; setup %.3f (TNS %.3f) ns at the slow corner, hold %.3f (TNS %.3f) ns at the fast one" \
        $stage [llength [slow_clock_leaves]] $::clock_pin_slew [llength [slow_data_nets]] {*}[corner_slacks]]
}

report_state "After the ECO route"
if {[lindex [corner_slacks] 2] < 0.05} {
    start_edits
    repair_timing -hold -hold_margin 0.05
    route_edits
    extract_again
    report_state "After the hold repair"
}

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
