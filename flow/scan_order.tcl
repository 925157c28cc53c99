set scan_core_chains 8
set scan_ring_chain 8

proc scan_is_repeater {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc scan_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc scan_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc scan_load_count {net} {
    return [expr {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] \
        + [llength [$net getBTerms]]}]
}

# The next element of a chain below a net, through buffers and delay cells: a flop's scan input, or the
# end of the chain at this level (a lockup latch, a block's scan input or a scan output port).
proc scan_successors {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list end $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $iterm]
            } elseif {($pin eq "D" && [string match scan_lockup* [$inst getName]]) ||
                ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
                lappend found [list end $iterm]
            } elseif {[scan_is_repeater $inst] && [scan_output_net $inst] ne "NULL"} {
                lappend pending [scan_output_net $inst]
            }
        }
    }
    return $found
}

# the flop that launches a scan input, through buffers and delay cells
proc scan_launcher {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [scan_driver $net]
        if {$driver eq "NULL" || ![scan_is_repeater $driver]} {
            return $driver
        }
        set net [scan_input_net $driver]
    }
    return NULL
}

# Every scan flop's clock pin reaches its clock port through buffers and clock gates alone, so a chain
# that keeps to one port's flops changes neither clock nor edge.
proc scan_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            return [expr {[llength $ports] == 1 ? $ports : ""}]
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc scan_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_mean_point {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [scan_point $inst] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Leaf groups in the order that keeps a chain's wire short between fixed ends: nearest group first, then
# reversed stretches (2-opt) while any reversal shortens the path.
proc scan_group_order {groups start end} {
    set points [dict create]
    foreach group $groups {
        dict set points $group [scan_mean_point $group]
    }
    set order {}
    set here $start
    set left $groups
    while {[llength $left]} {
        set best ""
        foreach group $left {
            set distance [scan_distance $here [dict get $points $group]]
            if {$best eq "" || $distance < $best_distance} {
                set best $group
                set best_distance $distance
            }
        }
        lappend order $best
        set left [lsearch -all -inline -not -exact $left $best]
        set here [dict get $points $best]
    }
    set path [concat [list $start] [lmap group $order {dict get $points $group}] [list $end]]
    set count [llength $order]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $count} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
                set before [expr {[scan_distance [lindex $path [expr {$i - 1}]] [lindex $path $i]] + \
                    [scan_distance [lindex $path $j] [lindex $path [expr {$j + 1}]]]}]
                set after [expr {[scan_distance [lindex $path [expr {$i - 1}]] [lindex $path $j]] + \
                    [scan_distance [lindex $path $i] [lindex $path [expr {$j + 1}]]]}]
                if {$after < $before} {
                    set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
                    set order [lreplace $order [expr {$i - 1}] [expr {$j - 1}] \
                        {*}[lreverse [lrange $order [expr {$i - 1}] [expr {$j - 1}]]]]
                    set improved 1
                }
            }
        }
    }
    return $order
}

# the flops of one leaf in the order of the shortest path from the point before to the next leaf
proc scan_walk_group {flops here next} {
    set count [llength $flops]
    if {$count > 8} {
        error "[llength $flops] scan flops share the clock leaf of [[lindex $flops 0] getName], over the fanout limit"
    }
    set points [lmap flop $flops {scan_point $flop}]
    for {set i 0} {$i < $count} {incr i} {
        set cost([expr {1 << $i}],$i) [scan_distance $here [lindex $points $i]]
        set from([expr {1 << $i}],$i) -1
        for {set j 0} {$j < $count} {incr j} {
            set step($i,$j) [scan_distance [lindex $points $i] [lindex $points $j]]
        }
    }
    set full [expr {(1 << $count) - 1}]
    for {set mask 1} {$mask <= $full} {incr mask} {
        for {set last 0} {$last < $count} {incr last} {
            if {![info exists cost($mask,$last)]} {
                continue
            }
            for {set j 0} {$j < $count} {incr j} {
                if {$mask & (1 << $j)} {
                    continue
                }
                set key [expr {$mask | (1 << $j)}],$j
                set total [expr {$cost($mask,$last) + $step($last,$j)}]
                if {![info exists cost($key)] || $total < $cost($key)} {
                    set cost($key) $total
                    set from($key) $last
                }
            }
        }
    }
    set best -1
    for {set last 0} {$last < $count} {incr last} {
        set total [expr {$cost($full,$last) + [scan_distance [lindex $points $last] $next]}]
        if {$best < 0 || $total < $best_total} {
            set best $last
            set best_total $total
        }
    }
    set order {}
    set mask $full
    while {$best >= 0} {
        set order [linsert $order 0 [lindex $flops $best]]
        set previous $from($mask,$best)
        set mask [expr {$mask & ~(1 << $best)}]
        set best $previous
    }
    return $order
}

proc scan_chain_report {chains} {
    set links 0
    set across 0
    set wire 0
    dict for {chain flops} $chains {
        for {set i 1} {$i < [llength $flops]} {incr i} {
            set from [lindex $flops [expr {$i - 1}]]
            set to [lindex $flops $i]
            incr links
            incr across [expr {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]}]
            incr wire [scan_distance [scan_point $from] [scan_point $to]]
        }
    }
    return [format "%d links between flops, %d of them across leaves, %.0f um apart in all" $links $across \
        [to_microns $wire]]
}

# TRACE
# Each chain from its scan_in port through its flops to its scan_out port, the first slice or the
# lockup latch before it.
proc scan_trace {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            error "chain $chain forks or stops after [expr {[llength $flops] ? [[lindex $flops end] getName] : "its port"}]"
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "end"} {
            return $flops
        }
        lappend flops [$object getInst]
        set net [[[$object getInst] findITerm Q] getNet]
        if {$net eq "NULL"} {
            error "chain $chain stops at [[$object getInst] getName], whose output is open"
        }
    }
}

set block [ord::get_db_block]
set old_chains [dict create]
for {set chain 0} {$chain <= $scan_ring_chain} {incr chain} {
    dict set old_chains $chain [scan_trace $chain]
}
set scan_flops [lmap inst [$block getInsts] {
    expr {[$inst findITerm SCD] ne "NULL" && ![[$inst getMaster] isBlock] ? $inst : [continue]}
}]
set on_chains [concat {*}[dict values $old_chains]]
if {[llength [lsort -unique $on_chains]] != [llength $scan_flops] || [llength $on_chains] != [llength $scan_flops]} {
    error "[llength $on_chains] flops on the chains, [llength [lsort -unique $on_chains]] of them apart, of [llength $scan_flops] scan flops"
}
dict for {chain flops} $old_chains {
    set port [expr {$chain == $scan_ring_chain ? "ring_clk" : "clk"}]
    foreach flop $flops {
        if {[scan_clock_port $flop] ne $port} {
            error "chain $chain holds [$flop getName], which $port does not clock through buffers and clock gates alone"
        }
    }
}

# CHAIN CONTENTS
# The middle flops of the core chains, by leaf, leaves from the south, are dealt to chains 0 to 7 in
# turn, each chain taking as many as it had. A chain of fewer than three flops keeps its order.
proc scan_leaf_bands {chains} {
    set leaves [dict create]
    dict for {chain flops} $chains {
        foreach flop [lrange $flops 1 end-1] {
            dict lappend leaves [[$flop findITerm CLK] getNet] $flop
        }
    }
    set keyed {}
    dict for {leaf flops} $leaves {
        lappend keyed [list [lindex [scan_mean_point $flops] 1] \
            [lsort -integer -index 0 [lmap flop $flops {list [lindex [scan_point $flop] 1] $flop}]]]
    }
    set dealt {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend dealt {*}[lmap pair [lindex $entry 1] {lindex $pair 1}]
    }
    set bands [dict create]
    set first 0
    dict for {chain flops} $chains {
        set count [expr {max([llength $flops] - 2, 0)}]
        dict set bands $chain [lrange $dealt $first [expr {$first + $count - 1}]]
        incr first $count
    }
    return $bands
}

set bands [dict merge \
    [scan_leaf_bands [dict filter $old_chains script {chain flops} {expr {$chain < $scan_core_chains}}]] \
    [scan_leaf_bands [dict filter $old_chains script {chain flops} {expr {$chain == $scan_ring_chain}}]]]

# CHAIN ORDER
set new_chains [dict create]
dict for {chain flops} $old_chains {
    if {[llength $flops] < 3} {
        dict set new_chains $chain $flops
        continue
    }
    set head [lindex $flops 0]
    set tail [lindex $flops end]
    set leaves [dict create]
    foreach flop [dict get $bands $chain] {
        dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    set order [list $head]
    set groups [scan_group_order [dict values $leaves] [scan_point $head] [scan_point $tail]]
    foreach group $groups next [lrange $groups 1 end] {
        set exit [expr {$next eq "" ? [scan_point $tail] : [scan_mean_point $next]}]
        lappend order {*}[scan_walk_group $group [scan_point [lindex $order end]] $exit]
    }
    lappend order $tail
    dict set new_chains $chain $order
}

# RESTITCHING
# Links that change leave their nets first, and buffers and delay cells left without a load go. Each
# scan input then joins the launching flop's output net, or a buffered branch of it with room for one
# more load within the fanout limit of 8, the one whose driver stands nearest.
set changed {}
dict for {chain flops} $new_chains {
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set flop [lindex $flops $i]
        set previous [lindex $flops [expr {$i - 1}]]
        set scan_input [$flop findITerm SCD]
        if {[scan_launcher $scan_input] ne $previous} {
            lappend changed [list $scan_input $previous]
        }
    }
}
set old_nets {}
foreach link $changed {
    set scan_input [lindex $link 0]
    lappend old_nets [[$scan_input getNet] getName]
    $scan_input disconnect
}
set removed 0
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [scan_load_count $net] == 0} {
        set driver [scan_driver $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName]]} {
            break
        }
        set input [scan_input_net $driver]
        dict unset placed_before $driver
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}

foreach link $changed {
    lassign $link scan_input previous
    set output [$previous findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$previous getName]_Q"]
    }
    set here [scan_point [$scan_input getInst]]
    set best NULL
    set pending [list [$output getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set distance [scan_distance $here [scan_point [scan_driver $net]]]
        if {[scan_load_count $net] < 8 && ($best eq "NULL" || $distance < $best_distance)} {
            set best $net
            set best_distance $distance
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]] &&
                [scan_output_net $load] ne "NULL"} {
                lappend pending [scan_output_net $load]
            }
        }
    }
    if {$best eq "NULL"} {
        error "no branch of [$previous getName]'s output has room for the scan input of [[$scan_input getInst] getName]"
    }
    $scan_input connect $best
}

# CHECK
# The chains traced again hold the same flops in the new order, each chain as many as before.
dict for {chain flops} $new_chains {
    if {[scan_trace $chain] ne $flops || [llength $flops] != [llength [dict get $old_chains $chain]]} {
        error "chain $chain does not trace in its new order"
    }
}
if {[lsort [concat {*}[dict values $new_chains]]] ne [lsort $on_chains]} {
    error "the new chains do not hold the flops of the old ones"
}
puts "Scan chains before: [scan_chain_report $old_chains]"
puts "Scan chains after: [scan_chain_report $new_chains]"
puts "Scan links changed: [llength $changed], buffers and delay cells left without a load removed: $removed"
dict for {chain flops} $new_chains {
    set leaves [lsort -unique [lmap flop $flops {[$flop findITerm CLK] getNet}]]
    puts [format "Chain %d: %d flops on %d clock leaves, from %s to %s" $chain [llength $flops] [llength $leaves] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
