set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set instances $::env(FLAT_BLOCK_INSTANCES)
set report_file $::env(FLAT_REPORT)
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
    $::env(FLAT_BLOCK_SPEF) $::env(FLAT_TOP_SDC) $::env(FLAT_BLOCK_SDC)] {
    if {![file readable $path] || [file size $path] == 0} {
        error "flat timing: $path is missing or empty"
    }
}

# DESIGN
# Both levels' netlists, linked at the top, with each level's extracted parasitics, one block copy at a time.
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# CONSTRAINTS
# The top's constraints of the mode, with propagated clocks, then the block's own exceptions inside each
# copy. The block's clocks, port delays, drivers, loads and derates describe its ports, which the top's
# logic now drives, so they are left out there, and an exception from a block port runs through its pin.
set ::clock_tree_built 1
set ::constraint_mode $mode

# The top's port budgets count from the mean clock arrival at the top's own registers, as in the top's
# sign-off, where each slice is one cell: the slices' registers stay out of that mean here too.
proc top_reference {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[llength [lmap instance $::instances {expr {[string match $instance/* $name] ? 1 : [continue]}}]]} {
            continue
        }
        lappend arrivals [list [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}] $pin]
    }
    if {![llength $arrivals]} {
        error "flat timing: no register of the top on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
    set nearest [lindex [lsort -real -index 0 [lmap entry $arrivals {list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]] 0 1]
    return [list -clock $clock -reference_pin $nearest]
}

rename ::source ::flat_top_source
proc ::source {path} {
    uplevel #0 [list ::flat_top_source $path]
    if {[file tail $path] eq "sdc.tcl"} {
        proc ::at_mean_arrival {clock} {
            return [top_reference $clock]
        }
    }
}
source $::env(FLAT_TOP_SDC)
rename ::source {}
rename ::flat_top_source ::source

# Commands that set clocks, port delays, drivers, loads, derates and design rules do nothing inside
# a block copy, get_ports gives the copy's pins, and an exception from those pins runs through them.
# get_cells looks each pattern up by its full name from the top: found relative to the copy, the cells
# of every copy came back as the same objects, and the exceptions of the block's clock crossings then
# held in none of them.
set block_overrides {create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay
    set_driving_cell set_load set_timing_derate set_max_fanout set_max_transition set_max_capacitance
    set_case_analysis get_ports get_cells source at_mean_arrival set_max_delay set_false_path set_multicycle_path}
set ::block_port_lists {}

proc override_block_commands {} {
    foreach command $::block_overrides {
        if {[llength [info commands ::$command]]} {
            rename ::$command ::flat_original_$command
        }
        proc ::$command {args} {}
    }
    proc ::get_ports {args} {
        set pins {}
        current_instance
        foreach pattern [lindex $args end] {
            lappend pins {*}[get_pins $::flat_instance/$pattern]
        }
        current_instance $::flat_instance
        lappend ::block_port_lists $pins
        return $pins
    }
    proc ::get_cells {args} {
        set cells {}
        current_instance
        foreach pattern [lindex $args end] {
            set found [::flat_original_get_cells -quiet {*}[lrange $args 0 end-1] $::flat_instance/$pattern]
            if {![llength $found]} {
                current_instance $::flat_instance
                error "no cell $::flat_instance/$pattern"
            }
            lappend cells {*}$found
        }
        current_instance $::flat_instance
        return $cells
    }
    proc ::source {path} {
        if {[file tail $path] ne "sdc.tcl"} {
            uplevel #0 [list ::flat_original_source $path]
        }
    }
    proc ::at_mean_arrival {clock} {
        return [list -clock $clock]
    }
    foreach command {set_max_delay set_false_path set_multicycle_path} {
        proc ::$command {args} [format {
            set index [lsearch -exact $args -from]
            if {$index >= 0 && [lsearch -exact $::block_port_lists [lindex $args $index+1]] >= 0} {
                lset args $index -through
            }
            return [uplevel 1 [list ::flat_original_%s {*}$args]]
        } $command]
    }
}

proc restore_commands {} {
    foreach command $::block_overrides {
        rename ::$command {}
        if {[llength [info commands ::flat_original_$command]]} {
            rename ::flat_original_$command ::$command
        }
    }
}

foreach instance $instances {
    set ::flat_instance $instance
    current_instance $instance
    override_block_commands
    set ::constraint_mode $mode
    set ::scan_enable_free 0
    if {[catch {uplevel #0 [list source $::env(FLAT_BLOCK_SDC)]} message]} {
        restore_commands
        error "block constraints in $instance: $message"
    }
    restore_commands
    current_instance
}

# ANNOTATION
# Every driver that has a load has parasitics from one of the SPEF files. A driver with no load (an
# unused SRAM output bit, a dummy load of the tree) has no wire to extract; those are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat timing: unparsed annotation report: $annotation"
}
set section [lindex [regexp -inline {Found \d+ unannotated drivers\.?\n(.*?)Found \d+ partially} $annotation] 1]
set unannotated 0
set dangling 0
foreach name [split [string trim $section] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "flat timing: unannotated driver $name is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    set others [expr {$net eq "" ? {} : [lsearch -all -inline -not -exact [lmap other [get_pins -quiet -of_objects $net] {get_full_name $other}] [get_full_name $pin]]}]
    if {[llength $others]} {
        incr unannotated
    } else {
        incr dangling
    }
}
if {$unannotated + $dangling != $listed} {
    error "flat timing: $listed unannotated drivers listed, [expr {$unannotated + $dangling}] read"
}

# CONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_check [string trim [sta::redirect_string_end]]
set setup_faults [llength [lsearch -all -inline -regexp [split $setup_check "\n"] {^\s*\S}]]

# SLACK
# Setup, hold, recovery and removal of the whole hierarchy in this mode and corner.
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]

# CLOCK ARRIVAL
# Network latency of the core clock at the registers of each level, and at the registers on either side
# of the blocks' core-clock ports, where the spine transfers meet.
proc arrivals {pins} {
    return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc summary {values} {
    if {![llength $values]} {
        return "none"
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%d pins, min %.3f mean %.3f max %.3f ns" [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

set core_pins [all_registers -clock clk -clock_pins]
set groups [dict create top {} macros {}]
foreach instance $instances {
    dict set groups $instance {}
}
foreach pin $core_pins {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[string match RM_* [get_property $cell ref_name]]} {
        dict lappend groups macros $pin
        continue
    }
    set group top
    foreach instance $instances {
        if {[string match $instance/* $name]} {
            set group $instance
        }
    }
    dict lappend groups $group $pin
}

set core_names [dict create]
foreach pin $core_pins {
    dict set core_names [get_full_name $pin] 1
}
proc register_clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[dict exists $::core_names [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

set port_pins [dict create]
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        set port [file tail [get_full_name $pin]]
        if {[regexp {^(clk|ring_|rst_n|scan_|test_mode)} $port]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            set outside [get_fanin -to $pin -startpoints_only -flat -only_cells]
            set inside [get_fanout -from $pin -endpoints_only -flat -only_cells]
        } else {
            set outside [get_fanout -from $pin -endpoints_only -flat -only_cells]
            set inside [get_fanin -to $pin -startpoints_only -flat -only_cells]
        }
        foreach clock_pin [register_clock_pins [concat $outside $inside]] {
            dict set port_pins [get_full_name $clock_pin] $clock_pin
        }
    }
}
set port_arrivals [arrivals [dict values $port_pins]]
if {[llength $port_arrivals]} {
    set port_skew [expr {max(0, [tcl::mathfunc::max {*}$port_arrivals] - [tcl::mathfunc::min {*}$port_arrivals])}]
} else {
    set port_skew ""
}
set insertion [tcl::mathfunc::max 0 {*}[arrivals $core_pins]]

# REPORT
set report [open $report_file w]
puts $report "flat timing of $::env(FLAT_TOP) with $instances, mode $mode, corner $corner"
puts $report "annotation unannotated $unannotated partial $partial dangling $dangling"
puts $report "constraints faults $setup_faults"
puts $report [format "setup worst %.4f total %.4f" $setup $setup_total]
puts $report [format "hold worst %.4f total %.4f" $hold $hold_total]
dict for {group pins} $groups {
    puts $report "latency $group [summary [arrivals $pins]]"
}
puts $report [format "insertion delay %.3f" $insertion]
if {$port_skew eq ""} {
    puts $report "port registers none"
} else {
    puts $report [format "port registers skew %.4f over %d pins" $port_skew [llength $port_arrivals]]
}
close $report

puts $annotation
puts $setup_check
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
