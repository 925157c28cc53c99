source flow/metal5_rule.tcl
read_db $::env(RESULTS)/5_global.odb
source flow/place_settings.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# FLOPS BY CLOCK
# Core flops make chains 0 to 7 and ring flops chain 8, so that no chain changes clock inside a level.
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
    if {[llength $clocks] != 1 || ![dict exists $domains $clocks]} {
        error "[$inst getName] is clocked by {$clocks}"
    }
    dict lappend domains $clocks $inst
}
set core_chains 8
set ring_chain 8

# CHAIN ENDS
# Chain N runs from port scan_in[N] to port scan_out[N] in a slice, and to the first slice's scan_in[N]
# at the top.
set sources [dict create]
set sinks [dict create]
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set sink [$block findBTerm "scan_out\[$chain\]"]
    foreach iterm [$source getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set sink $iterm
        }
    }
    dict set sources $chain $source
    dict set sinks $chain $sink
}

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nearest flop whose output drives no port, so that a scan output never shares a port's net. A chain
# may not end on a synchronizer's first stage (the wrappers' stage1), which would then capture from
# another clock in shift, so a tail skips those.
proc nearest {flops point {avoid {^$}}} {
    lassign $point x y
    set best ""
    set best_distance 0
    foreach flop $flops {
        set output [[$flop findITerm Q] getNet]
        if {($output ne "NULL" && [llength [$output getBTerms]]) || [regexp $avoid [$flop getName]]} {
            continue
        }
        lassign [centre $flop] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    return $best
}

# CHAIN ORDER
# Each chain starts and ends with the flop nearest its ports, since those paths have only the
# port's share of the cycle in functional timing. The other core flops are dealt into eight bands of
# equal count from the south, and each band is walked in lanes four rows high, east to west and back.
proc walk_lanes {flops} {
    set lane_height [to_dbu 15.12]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set lane [expr {$y / $lane_height}]
        lappend keyed [list $lane [expr {$lane % 2 ? $x : -$x}] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc take {list_name flop} {
    upvar $list_name flops
    set flops [lsearch -all -inline -not -exact $flops $flop]
    return $flop
}

set core_flops [dict get $domains clk]
set ring_flops [dict get $domains ring_clk]
set heads [dict create]
set tails [dict create]
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set pool [expr {$chain == $ring_chain ? "ring_flops" : "core_flops"}]
    dict set heads $chain [take $pool [nearest [set $pool] [centre [$block findBTerm "scan_in\[$chain\]"]]]]
    dict set tails $chain [take $pool [nearest [set $pool] [centre [dict get $sinks $chain]] {\.stage1\$}]]
}
set by_height [lmap entry [lsort -integer -index 0 [lmap flop $core_flops {list [lindex [$flop getLocation] 1] $flop}]] {lindex $entry 1}]
set per_chain [expr {int(ceil(double([llength $by_height]) / $core_chains))}]
set chains [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set band [lrange $by_height [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    dict set chains $chain [concat [dict get $heads $chain] [walk_lanes $band] [dict get $tails $chain]]
}
dict set chains $ring_chain [concat [dict get $heads $ring_chain] [walk_lanes $ring_flops] [dict get $tails $ring_chain]]

# STITCHING
# A chain leaves a partition through a lockup latch, open while the launching clock is low, which the
# top holds: after its own flops, before the first slice, and between slices. A slice's chains run from
# port to port with no latch, so that its scan outputs keep the whole port budget in functional timing.
proc remove_if_dead {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? [$input getNet] : [continue]}}]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_if_dead $input
        }
    }
    odb::dbNet_destroy $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    }
    return [$iterm getNet]
}

# the sink leaves whatever drove it before (a port's net, or a constant) for the given net
proc reconnect {sink net} {
    set old_net [$sink getNet]
    $sink disconnect
    $sink connect $net
    remove_if_dead $old_net
}

proc insert_lockup {name data clock sink location} {
    set block [ord::get_db_block]
    set lockup [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
    foreach inst [list $lockup $tie] {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    [$lockup findITerm D] connect $data
    [$lockup findITerm GATE_N] connect $clock
    [$lockup findITerm RESET_B] connect [output_net $tie L_HI]
    reconnect $sink [odb::dbNet_create $block ${name}_out]
    [$lockup findITerm Q] connect [$sink getNet]
}

dict for {chain flops} $chains {
    set previous [dict get $sources $chain]
    foreach flop $flops {
        [$flop findITerm SCD] disconnect
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop Q]
    }
    set sink [dict get $sinks $chain]
    set last [lindex $flops end]
    if {[$sink getTypeName] eq "dbITerm"} {
        insert_lockup scan_lockup_top_$chain $previous [[$last findITerm CLK] getNet] $sink [$last getLocation]
        set end "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
    } else {
        reconnect $sink $previous
        set end [$sink getName]
    }
    puts [format "Chain %d: %d flops, from scan_in\[%d\] to %s" $chain [llength $flops] $chain $end]
}

# The slice that drives a net by its scan output, through the buffers that placement put between slices
proc scan_output_partition {net chain} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "scan_out\[$chain\]"} {
            return $inst
        }
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [scan_output_partition [[$inst findITerm A] getNet] $chain]
        }
    }
    return ""
}

# a latch between slices starts in the rows nearest the receiving slice's pin
proc nearest_row_point {point} {
    lassign $point x y
    set rows [[ord::get_db_block] getRows]
    set box [[lindex $rows 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    foreach row $rows {
        set box [$row getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    return [list [expr {min(max($x, $x_min), $x_max - [to_dbu 10])}] [expr {min(max($y, $y_min), $y_max - [to_dbu 10])}]]
}

# At the top, each slice's scan outputs reach the next slice through lockup latches, and the last
# slice's leave by the scan_out ports.
set partitions [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL" ? $inst : [continue]}
}]
foreach inst $partitions {
    for {set chain 0} {$chain <= $ring_chain} {incr chain} {
        set input [$inst findITerm "scan_in\[$chain\]"]
        set net [$input getNet]
        set upstream [expr {$net eq "NULL" ? "" : [scan_output_partition $net $chain]}]
        if {$upstream ne ""} {
            set clock [[$upstream findITerm [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]] getNet]
            insert_lockup "scan_lockup_[$inst getName]_$chain" $net $clock $input [nearest_row_point [centre $input]]
            puts "Chain $chain: lockup latch from [$upstream getName] to [$inst getName]"
        }
        set output [$inst findITerm "scan_out\[$chain\]"]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            if {$net ne "NULL"} {
                $output disconnect
                odb::dbNet_destroy $net
            }
            set port [$block findBTerm "scan_out\[$chain\]"]
            set tail [odb::dbNet_create $block scan_tail_$chain]
            reconnect $port $tail
            $output connect $tail
            puts "Chain $chain leaves [$inst getName] by scan_out\[$chain\]"
        }
    }
}
global_connect

write_db $::env(RESULTS)/6_stitch.odb
write_def $::env(RESULTS)/6_stitch.def
