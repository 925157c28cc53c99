source flow/metal5_rule.tcl
source flow/stage_checks.tcl
source flow/read_layout.tcl
source flow/port_registers.tcl

# The tree is built and timing repaired in OpenROAD. The router's own estimates lead nets in the SRAM
# channels round the column: its tree of the slice came out with 5.0 to 7.5 ns of latency, 2.5 ns of
# skew and 110 mm of wire, and its repair saw paths that extraction later met as -24 ns misses.
read_layout $::env(RESULTS)/8_place.def
source flow/route_settings.tcl
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The SRAMs are clocked ahead of their wrapper registers, which gives their inputs part of the hold
# they need and their read data more of the cycle. Their clock pins leave the clock net before the tree
# is built and are hung on it afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(SRAM_MACROS)} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
            lappend pins $iterm
        }
    }
    if {![llength $pins]} {
        error "[$inst getName] has no connected clock pin"
    }
    dict set sram_clocks $inst [list [[lindex $pins 0] getNet] $pins]
    foreach iterm $pins {
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the clock: [llength [concat {*}[lmap {inst entry} $sram_clocks {lindex $entry 1}]]]"

# Cells placed before the tree keep their places: legalizing the tree and hold cells otherwise pushed
# the SRAMs' tie cells out of the full channels, hundreds of microns from their pins.
set placed_before [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed_before $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}

# CLOCK TREES
# Buffers only, so that a tap anywhere on a branch has the clock's polarity. The Liberty's fanout limit
# of 8 binds the tree as well. Nets above the leaves get the double-spacing rule and stay on Metal4
# and Metal5 by the layer setting.
# Without sink clustering the tree builder drove the registers from its H-tree buffers, of the largest
# kind in the list: buf_16 leaves of about five clock pins each carried 98% of the slice's clock power.
# Sinks are clustered in eights within 60 um behind a buf_4, and every level above, the roots of the
# gated nets included, takes a buf_4 or buf_8. Dummy loads are left out: the tree builder found no
# layout for them (CTS-0118).
set tree_options [list -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_enable \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -sink_clustering_buffer sg13g2_buf_4 \
    -distance_between_buffers 150 -apply_ndr full -dont_use_dummy_load]

# The top's spine is some 60% full and fuller still beside the slices' pins, so repeaters stand twice
# as far apart and its branches take the buf_8. Its clusters spread further than the slice's, and with
# buf_4 leaves its registers at the slices' data pins spread over 0.31 ns at the slow corner against
# 0.26 with buf_8 leaves, so the top's leaves take the buf_8.
set hardened_blocks [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $::env(SRAM_MACROS) ? $inst : [continue]}
}]
if {[llength $hardened_blocks]} {
    lset tree_options [expr {[lsearch -exact $tree_options -distance_between_buffers] + 1}] 300
    lappend tree_options -tree_buf sg13g2_buf_8
    lset tree_options [expr {[lsearch -exact $tree_options -sink_clustering_buffer] + 1}] sg13g2_buf_8
}

# BLOCKS AND THEIR HALOS
# Placement blockages over each hardened block and the channel round it keep tree and repair buffers
# out. Cells that the tree builder still puts outside the rows (some of them over the slices, where
# no row can take them) are moved onto the nearest row edge, so the legalizer only has to spread them
# along the rows.
set block_halo [to_dbu 20.16]
foreach inst $hardened_blocks {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $block_halo}] [expr {[$box yMin] - $block_halo}] \
        [expr {[$box xMax] + $block_halo}] [expr {[$box yMax] + $block_halo}]
}

proc rows_box {} {
    set rows [[ord::get_db_block] getRows]
    set box [[lindex $rows 0] getBBox]
    set limits [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach row $rows {
        set box [$row getBBox]
        lassign $limits x_min y_min x_max y_max
        set limits [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
            [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
    }
    return $limits
}

proc move_into_rows {} {
    lassign [rows_box] x_min y_min x_max y_max
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED NONE UNPLACED}} {
            continue
        }
        lassign [$inst getLocation] x y
        set new_x [expr {min(max($x, $x_min), $x_max - [$master getWidth])}]
        set new_y [expr {min(max($y, $y_min), $y_max - [$master getHeight])}]
        if {$new_x != $x || $new_y != $y} {
            $inst setLocation $new_x $new_y
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    return $moved
}

clock_tree_synthesis {*}$tree_options
if {[llength $hardened_blocks]} {
    puts "Tree cells moved into the rows: [move_into_rows]"
}

# WIDE TREE NETS
# The tree builder gives the root of a gated branch up to 16 loads. Each such net is split into groups
# of at most 8 by position, every group behind a buffer of the driver's kind, so the branches stay
# balanced.
proc clock_net_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set split_nets 0
foreach net [$block getNets] {
    set loads [clock_net_loads $net]
    if {[$net getSigType] ne "CLOCK" || [llength $loads] <= 8} {
        continue
    }
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        set master [[ord::get_db] findMaster sg13g2_buf_8]
    }
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    set keyed [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] 0] $iterm}]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name "[$net getName]_split_$group"
        set buffer [odb::dbInst_create $block $master $name]
        set x 0
        set y 0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] member_x member_y
            incr x $member_x
            incr y $member_y
        }
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_clock]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $output
        }
    }
    incr split_nets
}
puts "Clock nets split to the fanout limit: $split_nets"

# SRAM CLOCK TAPS
# Each SRAM takes its clock through a buffer of its own at its clock pins, from the branch two levels
# above the leaf that clocks most of its wrapper registers. It then sees the clock about one buffer
# and one leaf wire earlier than they do. Only leaves on the free tree count: a leaf behind a clock gate
# would stop the SRAM's clock with its registers'. Where every wrapper register is gated, the free
# leaf whose driver stands nearest the SRAM's clock pins serves.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc load_count {net} {
    return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

proc behind_gate {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            return 1
        }
        if {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [input_net $driver]
    }
}

proc nearest_free_leaf {x y} {
    set best NULL
    set best_distance 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [behind_gate $net]} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        set clocks_register 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match *dfrbp* [[[$iterm getInst] getMaster] getName]]} {
                set clocks_register 1
                break
            }
        }
        if {!$clocks_register} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

set tap_master [[ord::get_db] findMaster sg13g2_buf_4]
dict for {sram entry} $sram_clocks {
    lassign $entry clock_net pins
    set wrapper [regsub {\.(u|g)_macro.*$} [$sram getName] {}]
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    set leaf_nets [dict create]
    set wrapper_registers 0
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [string first "$wrapper." [$inst getName]] == 0} {
            incr wrapper_registers
            if {![behind_gate [$clock_pin getNet]]} {
                dict incr leaf_nets [[$clock_pin getNet] getName]
            }
        }
    }
    if {!$wrapper_registers} {
        error "no wrapper registers found for [$sram getName]"
    }
    if {[dict size $leaf_nets]} {
        set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_nets] 0]]
    } else {
        set leaf [nearest_free_leaf $x $y]
        if {$leaf eq "NULL"} {
            error "no free clock leaf for [$sram getName]"
        }
    }

    # climb two buffers where the branch has room for one more load, else one
    set tap $leaf
    foreach step {1 2} {
        set driver [driver_of $tap]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set above [input_net $driver]
        if {[load_count $above] >= 8} {
            break
        }
        set tap $above
    }
    if {$tap eq $leaf} {
        puts "Warning: [$sram getName] is clocked from its registers' own leaf [$leaf getName]"
    }

    set name "sram_clock_tap_[regsub -all {[^A-Za-z0-9]+} $wrapper _]"
    set buffer [odb::dbInst_create $block $tap_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm X] connect $output
    foreach iterm $pins {
        $iterm connect $output
    }
    puts [format "%s: tapped from %s (%d loads), its registers' leaf is %s" [$sram getName] [$tap getName] \
        [load_count $tap] [$leaf getName]]
}
global_connect

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_constraints

# PORT REGISTER ALIGNMENT
# The tree builder delays the top's registers by a chain of buffers at the root, to meet the blocks'
# registers, but it balances against the blocks' clock tree paths, which their gated branches stretch.
# The registers on both sides of the blocks' data ports must meet within the transfer budget, so buffers
# come off the root end of that chain, or are added there, until the top's port registers arrive, on
# average, when the blocks' own do (the block's clock pin plus the mean latency of its port registers,
# from its view).
# On the first gated layouts the top's port registers read 0.06 ns earlier once extracted than here,
# while the blocks' clock pins read the same, so the top's registers aim that much later.
set ::extraction_lead 0.06

proc align_port_registers {blocks latency_file} {
    set file [open $latency_file]
    set text [read $file]
    close $file
    if {![regexp {port_register_latency ([0-9.]+)} $text -> block_latency]} {
        error "$latency_file gives no port register latency"
    }
    set top_pins [dict create]
    set block_arrivals {}
    foreach inst $blocks {
        set name [$inst getName]
        lappend block_arrivals [get_property [get_pins $name/clk] arrival_max_rise]
        foreach pin [get_pins $name/*] {
            set port [file tail [get_full_name $pin]]
            if {[regexp {^(clk|ring_|rst_n|scan_|test_mode)} $port]} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                set cells [get_fanin -to $pin -startpoints_only -flat -only_cells]
            } else {
                set cells [get_fanout -from $pin -endpoints_only -flat -only_cells]
            }
            foreach clock_pin [port_register_clock_pins $cells] {
                dict set top_pins [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    if {![dict size $top_pins]} {
        error "no register found at the blocks' data pins"
    }
    set top_mean [mean [lmap pin [dict values $top_pins] {get_property $pin arrival_max_rise}]]
    set block_mean [expr {[mean $block_arrivals] + $block_latency + $::extraction_lead}]
    set excess [expr {$top_mean - $block_mean}]
    puts [format "Port registers: the top's %d at %.3f ns on average, the blocks' at %.3f ns (clock pins %.3f plus %.3f)" \
        [dict size $top_pins] $top_mean $block_mean [mean $block_arrivals] $block_latency]

    # Every chain of single-load buffers in the core clock's network whose sinks are the top's own
    # registers and clock gates loses the same delay: the tree builder balanced them with one another.
    set trimmed 0
    set shifts {}
    foreach chain [delay_chains [[[ord::get_db_block] findBTerm clk] getNet]] {
        set removed {}
        set shift 0.0
        foreach inst [lrange $chain 0 end-1] {
            set delay [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
            if {abs($excess - $shift - $delay) >= abs($excess - $shift)} {
                break
            }
            lappend removed $inst
            set shift [expr {$shift + $delay}]
        }
        if {![llength $removed]} {
            continue
        }
        set root_net [[[lindex $removed 0] findITerm A] getNet]
        set kept [lindex $chain [llength $removed]]
        [$kept findITerm A] disconnect
        [$kept findITerm A] connect $root_net
        foreach inst $removed {
            set output [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
                odb::dbNet_destroy $output
            }
        }
        incr trimmed [llength $removed]
        lappend shifts [format %.3f $shift]
    }
    puts "Port registers: $trimmed buffers taken off [llength $shifts] chains, which now arrive earlier by $shifts ns"

    # Where the top's registers come early, each chain grows at its root end by buf_2 links, in rounds,
    # until one more would overshoot. A round adds to every chain as many links as the lead asks for at
    # the last round's gain per link (at first 0.08 ns).
    if {$excess >= 0} {
        return
    }
    set block [ord::get_db_block]
    set chains [delay_chains [[$block findBTerm clk] getNet]]
    if {![llength $chains]} {
        error "the top's registers come [format %.3f [expr {-$excess}]] ns early, and no delay chain leads to them"
    }
    set heads [lmap chain $chains {lindex $chain 0}]
    set ::chain_master [[ord::get_db] findMaster sg13g2_buf_2]
    set gain 0.08
    set added 0
    for {set round 0} {$round < 8} {incr round} {
        set count [expr {int(round(-$excess / $gain))}]
        if {$count < 1} {
            break
        }
        set heads [lmap head $heads {
            for {set i 0} {$i < $count} {incr i} {
                set root_net [[$head findITerm A] getNet]
                set name port_delay_[incr added]
                set buffer [odb::dbInst_create $block $::chain_master $name]
                $buffer setLocation {*}[$head getLocation]
                $buffer setPlacementStatus PLACED
                set net [odb::dbNet_create $block ${name}_clock]
                $net setSigType CLOCK
                [$head findITerm A] disconnect
                [$head findITerm A] connect $net
                [$buffer findITerm A] connect $root_net
                [$buffer findITerm X] connect $net
                set head $buffer
            }
            set head
        }]
        global_connect
        estimate_parasitics -placement
        set top_mean_before $top_mean
        set top_mean [mean [lmap pin [dict values $top_pins] {get_property $pin arrival_max_rise}]]
        set excess [expr {$top_mean - $block_mean}]
        set gain [expr {max(0.01, ($top_mean - $top_mean_before) / $count)}]
        puts [format "Port registers: %d buffers added ahead of each of %d chains; the top's now at %.3f ns on average" \
            $count [llength $heads] $top_mean]
    }
}

# The uppermost chains of single-load buffers below a clock net, each from its first buffer on, that
# reach no hardened block.
proc clock_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc reaches_block {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [clock_loads $net] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                return 1
            }
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
                lappend pending [output_net $inst]
            }
        }
    }
    return 0
}

proc delay_chains {root} {
    set chains {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [clock_loads $net] {
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [output_net $inst] eq "NULL"} {
                continue
            }
            # a chain starts at a buffer whose output net has one load, a buffer too
            set chain [list $inst]
            set next [output_net $inst]
            while {[llength [clock_loads $next]] == 1} {
                set follower [[lindex [clock_loads $next] 0] getInst]
                if {![string match sg13g2_buf_* [[$follower getMaster] getName]] || [output_net $follower] eq "NULL"} {
                    break
                }
                lappend chain $follower
                set next [output_net $follower]
            }
            # a chain below another one would lose the delay twice
            if {[llength $chain] > 1 && ![reaches_block $next]} {
                lappend chains $chain
            } else {
                lappend pending $next
            }
        }
    }
    return $chains
}

# GATED LEAVES
# A clock gate that drives its registers directly is a sink of a leaf like any register, so its
# registers come a gate's delay after their neighbours. At the top such gates feed the ACK port's
# registers, which are held to the mean arrival: each one that is late by more than half its leaf
# buffer's delay moves to the net above that buffer, where the net has room for one more load, and
# again from there while it stays that late. One move each left an ACK register 0.56 ns after the
# port registers' mean at sign-off, over its 0.5 ns (runs/21).
# The timer's pin of a database pin, with the brackets of the cell's name taken literally.
proc sta_pin {iterm} {
    set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
    set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} {
        error "no single timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

proc raise_gated_leaves {} {
    set block [ord::get_db_block]
    set free_pins {}
    set gates {}
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        lappend free_pins [get_property $pin arrival_max_rise]
    }
    set mean_all [mean $free_pins]
    set raised 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set input [$gate findITerm CLK]
        if {$output eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        set registers [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $registers]} {
            continue
        }
        while {1} {
            set leaf_driver [net_driver [$input getNet]]
            if {$leaf_driver eq "" || ![string match sg13g2_buf_* [[$leaf_driver getMaster] getName]]} {
                break
            }
            set above [[$leaf_driver findITerm A] getNet]
            if {$above eq "NULL" || [llength [clock_net_loads $above]] >= 8} {
                break
            }
            set late [expr {[mean [lmap iterm $registers {get_property [sta_pin $iterm] arrival_max_rise}]] - $mean_all}]
            set step [expr {[get_property [sta_pin [$leaf_driver findITerm X]] arrival_max_rise] - \
                [get_property [sta_pin [$leaf_driver findITerm A]] arrival_max_rise]}]
            if {$late <= $step / 2} {
                break
            }
            $input disconnect
            $input connect $above
            estimate_parasitics -placement
            incr raised
            puts [format "Gated leaf: %s moves above %s, its registers %.3f ns after the mean" [$gate getName] [$leaf_driver getName] $late]
        }
    }
    return $raised
}

# BLOCK CLOCK PINS
# Each block's clock pin gets a buffer of its own beside it, so that the long branches to the north slices
# end on a buffer's input. The final ECO otherwise put one there for slew, after the branches had been
# balanced, and the north slices' registers came 0.33 ns after the south ones'.
proc buffer_block_clocks {blocks} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    foreach inst $blocks {
        set pin [$inst findITerm clk]
        lassign [$pin getAvgXY] found x y
        set name [string map {. _} [$inst getName]]_clock_buffer
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [$pin getNet]
        set output [odb::dbNet_create $block ${name}_clock]
        $output setSigType CLOCK
        $pin disconnect
        $pin connect $output
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
    }
    global_connect
    return [llength $blocks]
}

# BLOCK CLOCK BALANCE
# The tree builder balances the blocks' clock pins against their views' latency, but the buffers added
# at the pins leave them apart: the top's first gated layout had slice 0's pin 0.14 ns after slice 1's,
# which the flat port register skew took whole. Each block whose pin leads the latest by more than half
# a small buffer's delay gets a buf_2 ahead of its pin buffer, round by round, while that brings it nearer.
proc balance_block_clocks {blocks} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set steps [dict create]
    foreach inst $blocks {
        dict set steps $inst 0.06
    }
    set added 0
    for {set round 0} {$round < 6} {incr round} {
        set arrivals [dict create]
        foreach inst $blocks {
            dict set arrivals $inst [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
        }
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set delayed {}
        dict for {inst arrival} $arrivals {
            if {$latest - $arrival <= [dict get $steps $inst] / 2} {
                continue
            }
            set pin_buffer [net_driver [[$inst findITerm clk] getNet]]
            set name "[string map {. _} [$inst getName]]_clock_delay_[incr added]"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation {*}[$pin_buffer getLocation]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_clock]
            $net setSigType CLOCK
            set feed [[$pin_buffer findITerm A] getNet]
            [$pin_buffer findITerm A] disconnect
            [$pin_buffer findITerm A] connect $net
            [$buffer findITerm A] connect $feed
            [$buffer findITerm X] connect $net
            lappend delayed $inst $arrival
        }
        if {![llength $delayed]} {
            break
        }
        global_connect
        estimate_parasitics -placement
        foreach {inst arrival} $delayed {
            dict set steps $inst [expr {max(0.02, [get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $arrival)}]
        }
    }
    foreach inst $blocks {
        puts [format "Block clock: %s at %.3f ns" [$inst getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
    }
    return $added
}

# EARLY PORT LEAVES
# Clustered leaves of buf_4 spread a level's port registers over 0.28 ns at the slow corner, and the
# registers on both sides of a slice port must meet within 0.30 ns. The port registers are brought
# towards the latest of them: a leaf buffer whose latest port register comes more than 0.1 ns before
# that gets a buf_2 ahead of it, round by round, while the buf_2's delay does not take it past.
proc delay_early_leaves {pins} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set leaves [dict create]
    foreach pin $pins {
        set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            dict lappend leaves $driver $pin
        }
    }
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set before [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set steps [dict create]
    set added 0
    for {set round 0} {$round < 4} {incr round} {
        set delayed {}
        dict for {leaf leaf_pins} $leaves {
            set leaf_latest [tcl::mathfunc::max {*}[lmap pin $leaf_pins {get_property $pin arrival_max_rise}]]
            set step [expr {[dict exists $steps $leaf] ? [dict get $steps $leaf] : 0.12}]
            if {$latest - $leaf_latest <= 0.1 || $leaf_latest + $step > $latest} {
                continue
            }
            set name "[regsub -all {[^A-Za-z0-9]+} [$leaf getName] _]_port_delay_[incr added]"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation {*}[$leaf getLocation]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_clock]
            $net setSigType CLOCK
            set feed [[$leaf findITerm A] getNet]
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $net
            [$buffer findITerm A] connect $feed
            [$buffer findITerm X] connect $net
            lappend delayed $leaf $leaf_latest
        }
        if {![llength $delayed]} {
            break
        }
        global_connect
        estimate_parasitics -placement
        foreach {leaf leaf_latest} $delayed {
            set now [tcl::mathfunc::max {*}[lmap pin [dict get $leaves $leaf] {get_property $pin arrival_max_rise}]]
            dict set steps $leaf [expr {max(0.02, $now - $leaf_latest)}]
        }
    }
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    puts [format "Early port leaves: %d buffers on %d leaves; %d port registers spread %.3f ns, %.3f before" \
        $added [dict size $steps] [llength $pins] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $before]
    return $added
}

# PORT REGISTER GATES
# In the slice, the registers behind its egress and state outputs sit behind clock gates with subtrees
# of their own, which the tree builder balances against the free branches as a whole by a delay buffer
# ahead of the gates. In the routed slice their registers came 0.12 and 0.19 ns after the free port
# registers' mean (those of the input ports), and the registers on both sides of a port must meet
# within the spine's transfer budget. Here, on placement estimates, the same branches read only 0.06 ns
# late, so the estimates' error is as large as half a driver's delay (0.13 ns). A gate whose port
# registers arrive, on average, after the free port registers' mean moves its clock input to the net
# above its driver, while that net has room for one more load; each move takes one driver's delay off.
proc net_driver {net} {
    return [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
}

# The clock gate above a register's clock pin through buffers only, or "" for a free register.
proc clock_gate_of {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            return $driver
        }
        if {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc raise_port_gates {} {
    set free {}
    set gated [dict create]
    foreach pin [level_port_register_pins] {
        set gate [clock_gate_of $pin]
        if {$gate eq ""} {
            lappend free [get_property $pin arrival_max_rise]
        } else {
            dict lappend gated $gate $pin
        }
    }
    puts "Port registers: [llength $free] free, [dict size $gated] clock gates with [llength [concat {*}[dict values $gated]]]"
    if {![llength $free] || ![dict size $gated]} {
        return 0
    }
    set mean_free [mean $free]
    set raised 0
    dict for {gate pins} $gated {
        while {1} {
            set input [$gate findITerm CLK]
            set driver [net_driver [$input getNet]]
            set late [expr {[mean [lmap pin $pins {get_property $pin arrival_max_rise}]] - $mean_free}]
            set stays [format "Port gate: %s stays, its %d port registers %.3f ns after the free ones' mean of %.3f ns" \
                [$gate getName] [llength $pins] $late $mean_free]
            if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                puts "$stays; no buffer drives it"
                break
            }
            set above [[$driver findITerm A] getNet]
            if {$above eq "NULL" || [llength [clock_net_loads $above]] >= 8} {
                puts "$stays; the net above [$driver getName] is full"
                break
            }
            set step [expr {[get_property [sta_pin [$driver findITerm X]] arrival_max_rise] - \
                [get_property [sta_pin [$driver findITerm A]] arrival_max_rise]}]
            if {$late <= 0} {
                puts [format "%s; %s's delay is %.3f ns" $stays [$driver getName] $step]
                break
            }
            $input disconnect
            $input connect $above
            estimate_parasitics -placement
            incr raised
            puts [format "Port gate: %s moves above %s, its %d port registers %.3f ns after the free ones' mean of %.3f ns" \
                [$gate getName] [$driver getName] [llength $pins] $late $mean_free]
        }
    }
    return $raised
}

if {![llength $hardened_blocks]} {
    estimate_parasitics -placement
    puts "Port gates raised: [raise_port_gates]"
    delay_early_leaves [level_port_register_pins]
}

if {[llength $hardened_blocks]} {
    estimate_parasitics -placement
    puts "Gated leaves raised: [raise_gated_leaves]"
    estimate_parasitics -placement
    puts "Block clock pins: [buffer_block_clocks $hardened_blocks] buffers added"
    estimate_parasitics -placement
    puts "Block clock balance: [balance_block_clocks $hardened_blocks] buffers added"
    delay_early_leaves [block_port_register_pins $hardened_blocks]
    align_port_registers $hardened_blocks $::env(BLOCK_LATENCY)
}

# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by position before the tree existed, so neighbours on a chain often sit on
# different leaves, and the skew between leaves then asks for hold cells on the shift paths. Each chain
# is stitched again to visit the flops of one leaf together. Its ends, ports, lockup latches, length and
# clock stay as they were.
source flow/scan_order.tcl

# TIMING REPAIR
# Setup first, then hold with 0.1 ns in hand, which the SRAM inputs need at the fast corner.
estimate_parasitics -placement
puts [format "Before repair: setup %.3f (TNS %.3f) ns at the slow corner, hold %.3f (TNS %.3f) ns at the fast one" {*}[corner_slacks]]
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
puts [format "After repair: setup %.3f (TNS %.3f) ns at the slow corner, hold %.3f (TNS %.3f) ns at the fast one" {*}[corner_slacks]]

# LEGAL PLACEMENT
# Only the tree's buffers, the cells that it or the repair added, resized or moved, as far as the nearest free sites where the SRAM
# channels are full; the others stay locked.
# At a level with hardened blocks every cell may move: there the tree buffers stand in clusters, and
# with the other cells locked the legalizer searched for minutes through gaps narrower than a buffer.
if {[llength $hardened_blocks]} {
    puts "Repair cells moved into the rows: [move_into_rows]"
    set placed_before [dict create]
}
dict for {inst state} $placed_before {
    if {[$inst getPlacementStatus] eq "PLACED" && [list [[$inst getMaster] getName] {*}[$inst getLocation]] eq $state} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {1000 1000}
dict for {inst state} $placed_before {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
# Read from DEF, a level's core is the box of its rows, which at the top holds the spine alone.
if {![llength $hardened_blocks]} {
    check_macros
}
check_supplies

# TREE CHECKS
# Every clock net drives at most 8 pins, and so does every net of scan_en's buffer tree.
set faults {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [load_count $net] > 8} {
        lappend faults "[$net getName] ([load_count $net])"
    }
}
set scan_nets [list [[$block findBTerm scan_en] getNet]]
set scan_loads 0
for {set i 0} {$i < [llength $scan_nets]} {incr i} {
    set net [lindex $scan_nets $i]
    if {[load_count $net] > 8} {
        lappend faults "[$net getName] ([load_count $net])"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            lappend scan_nets [[lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0] getNet]
        } elseif {[$iterm isInputSignal]} {
            incr scan_loads
        }
    }
}
puts "scan_en: [llength $scan_nets] nets in its tree, $scan_loads pins at its ends"
if {[llength $faults]} {
    error "nets over the fanout limit of 8: [lrange $faults 0 9]"
}
estimate_parasitics -placement
report_clock_skew
puts [format "Placed with the tree: setup %.3f (TNS %.3f) ns at the slow corner, hold %.3f (TNS %.3f) ns at the fast one" {*}[corner_slacks]]

write_db $::env(RESULTS)/9_cts.odb
write_def $::env(RESULTS)/9_cts.def
