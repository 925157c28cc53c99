# STAGE CHECKS
# Each stops the stage with an error.

# every endpoint timed and every register clocked. Inputs without a delay (the resets, which the
# constraints bound by set_max_delay) are listed in the report but stop nothing.
proc check_constraints_complete {report} {
    check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops \
        -generated_clocks > $report
    set file [open $report]
    set warnings [regexp -all -line {^Warning} [read $file]]
    close $file
    check_setup -verbose -no_input_delay >> $report
    if {$warnings} {
        error "check_setup: $warnings kinds of unconstrained or unclocked objects, listed in $report"
    }
}

# each macro placed and fixed, on the grids, inside the core, in a legal orientation, overlapping none
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[$block getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
            [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name is turned ([$inst getOrient])"
        }
        foreach other $macros {
            if {$other ne $inst && [$box xMin] < [[$other getBBox] xMax] &&
                [$box xMax] > [[$other getBBox] xMin] && [$box yMin] < [[$other getBBox] yMax] &&
                [$box yMax] > [[$other getBBox] yMin]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    puts "Macros: [llength $macros] placed and legal"
}

# every supply shape joined to the block's pins
proc check_supplies {} {
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
