source flow/metal5_rule.tcl
source flow/read_layout.tcl

# TIMING ECO ON THE ROUTED DESIGN
# Two rounds, each followed by a route of the touched nets, run in OpenROAD on the routed DEF with the wires extracted by the kit's rules, for hold at the fast
# corner. The router's own repair priced the new nets in the SRAM channels by its
# estimates and added 912 cells for 103 hold misses. New and resized cells are placed into free sites
# with every other cell locked, and the nets that they touch lose their wires, which the next stage
# routes again.
read_layout $::env(RESULTS)/$::env(ECO_FROM).def
set ::clock_tree_built 1
source flow/route_settings.tcl
set block [ord::get_db_block]
set stem $::env(RESULTS)/$::env(ECO_TO)

extract_corners $stem.before $route_corners
read_corner_parasitics $stem.before $route_corners
puts [format "Routed: hold %.3f (TNS %.3f) ns at the fast corner" {*}[lrange [corner_slacks] 2 3]]

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
lassign [corner_slacks] setup setup_total hold hold_total
# Hold only. Setup repair on the routed design stopped OpenROAD with a segmentation fault in the global
# router's data, both when it sized a cell and when it rebuffered a net; setup is closed before the route.
if {$hold < 0} {
    repair_timing -hold -hold_margin 0.05
}

# only new, resized or moved cells are placed again
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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
estimate_parasitics -placement
puts [format "Estimated after the ECO: hold %.3f (TNS %.3f) ns at the fast corner" {*}[lrange [corner_slacks] 2 3]]
foreach corner $route_corners {
    file delete $stem.before_$corner.spef
}
file delete $stem.before.spef

write_db $stem.odb
write_def $stem.def
