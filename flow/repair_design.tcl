source flow/stage_checks.tcl
source flow/metal5_rule.tcl
read_db $::env(RESULTS)/6_stitch.odb
source flow/place_settings.tcl
set block [ord::get_db_block]

# ELECTRICAL REPAIR
# Slew, capacitance and fanout (the Liberty's limit of 8), scan_en's tree among them.
estimate_parasitics -placement
repair_design

# TIE CELLS
# The constants are rebuilt after the repair: one tie cell for each group of at most eight pins of one
# value within a 40 um square, at the group's middle. Global placement had buffered the tie-high on the
# reset pins of the flops without a reset for its fanout (334 buffers in a slice), and the repair gives
# each tied SRAM pin a tie cell of its own (1,164 in a slice, RSZ-9912), since its estimates lead the
# wires along an SRAM's edge round the SRAM.
set tie_masters {sg13g2_tielo 0 sg13g2_tiehi 1}
set tie_reach [to_dbu 40.0]
set tie_group 8

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the pins that a tie cell holds, through buffers and inverters, with their values, and the cells and
# nets of its tree; a tree that reaches a port stays as it is
proc constant_tree {tie value} {
    set pins {}
    set cells [list $tie]
    set nets {}
    set pending [list [list [[output_iterm $tie] getNet] $value]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net value
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return {}
        }
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master kind] && [$inst getPlacementStatus] ne "FIRM"} {
                lappend cells $inst
                set next [expr {[string match *inv* $master] ? !$value : $value}]
                lappend pending [list [[output_iterm $inst] getNet] $next]
            } else {
                lappend pins [list $iterm $value]
            }
        }
    }
    return [list $pins $cells $nets]
}

set constant_pins {}
set removed_cells 0
set kept_trees 0
set trees {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $tie_masters $master]} {
        lappend trees [list $inst [dict get $tie_masters $master]]
    }
}
foreach entry $trees {
    lassign $entry tie value
    set tree [constant_tree $tie $value]
    if {![llength $tree]} {
        incr kept_trees
        continue
    }
    lassign $tree pins cells nets
    foreach pin $pins {
        [lindex $pin 0] disconnect
        lappend constant_pins $pin
    }
    foreach cell $cells {
        odb::dbInst_destroy $cell
        incr removed_cells
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
}

set buckets [dict create]
foreach pin $constant_pins {
    lassign $pin iterm value
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend buckets [list $value [expr {$x / $tie_reach}] [expr {$y / $tie_reach}]] [list $x $y $iterm]
}
set tie_count 0
dict for {key members} $buckets {
    set value [lindex $key 0]
    set master [[ord::get_db] findMaster [lindex [dict keys $tie_masters] [expr {$value ? 1 : 0}]]]
    set members [lsort -integer -index 1 [lsort -integer -index 0 $members]]
    for {set first 0} {$first < [llength $members]} {incr first $tie_group} {
        set group [lrange $members $first [expr {$first + $tie_group - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
        set name constant_${value}_$tie_count
        set tie [odb::dbInst_create $block $master $name]
        $tie setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        [output_iterm $tie] connect $net
        foreach member $group {
            [lindex $member 2] connect $net
        }
        incr tie_count
    }
}
global_connect
puts "Tie cells: [llength $constant_pins] constant pins on $tie_count tie cells, $removed_cells tie cells and\
    buffers removed, $kept_trees trees that reach a port kept"

write_db $::env(RESULTS)/7_repair.odb
write_def $::env(RESULTS)/7_repair.def
