set level $::env(HANDOFF_LEVEL)
foreach path [list $::env(HANDOFF_MODEL_LIB) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SDC)] {
    if {![file readable $path] || [file size $path] == 0} {
        error "model readback: $path is missing or empty"
    }
}
set report [open $::env(HANDOFF_REPORT) w]
set faults 0

proc note {text} {
    puts $::report $text
    puts $text
}

proc fault {text} {
    incr ::faults
    note "FAULT $text"
}

# each warning or error of the step is a fault
proc run_step {step command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set output [sta::redirect_string_end]
    foreach line [split $output \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            fault "$step: $line"
        }
    }
    if {$failed} {
        fault "$step: $message"
    }
}

# TIMING VIEW
run_step "liberty" [list read_liberty $::env(HANDOFF_MODEL_LIB)]
set cells [get_lib_cells -quiet */$level]
if {[llength $cells] != 1} {
    error "model readback: [file tail $::env(HANDOFF_MODEL_LIB)] holds [llength $cells] cells named $level"
}
set library [lindex [split [get_full_name $cells] /] 0]
set model_ports [dict create]
foreach pin [get_lib_pins -quiet $library/$level/*] {
    if {![$pin is_bus]} {
        dict set model_ports [get_name $pin] [get_property $pin direction]
    }
}

# PORTS OF THE NETLIST
# The declarations at the head of the hand-off netlist, bit by bit.
set channel [open $::env(HANDOFF_NETLIST)]
set netlist_ports [dict create]
set declarations {}
set in_module 0
while {[gets $channel line] >= 0} {
    if {[regexp "^module $level\\M" $line]} {
        set in_module 1
    } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $line -> direction msb lsb name]} {
        lappend declarations [list $direction $msb $lsb $name]
        if {$msb eq ""} {
            dict set netlist_ports $name $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set netlist_ports "$name\[$bit\]" $direction
            }
        }
    } elseif {$in_module && [regexp {^\s*(wire|\w+\s+\\?\S+\s*\()} $line]} {
        break
    }
}
close $channel
if {![dict size $netlist_ports]} {
    error "model readback: no port of $level found in [file tail $::env(HANDOFF_NETLIST)]"
}

set mismatched 0
dict for {name direction} $netlist_ports {
    if {![dict exists $model_ports $name]} {
        incr mismatched
        fault "port $name of the netlist is missing from the view"
    } elseif {[dict get $model_ports $name] ne $direction} {
        incr mismatched
        fault "port $name is $direction in the netlist and [dict get $model_ports $name] in the view"
    }
}
dict for {name direction} $model_ports {
    if {![dict exists $netlist_ports $name]} {
        incr mismatched
        fault "pin $name of the view is no port of the netlist"
    }
}
note "liberty [file tail $::env(HANDOFF_MODEL_LIB)]: cell $level of $library, [dict size $model_ports] pins,\
    [dict size $netlist_ports] ports in the netlist, $mismatched mismatched"

# LINK AS A BLOCK
# One instance of the view in a design of the same ports, as the level above links it.
set wrapper [open $::env(HANDOFF_WRAPPER) w]
puts $wrapper "module ${level}_model ([join [lmap declaration $declarations {lindex $declaration 3}] {, }]);"
foreach declaration $declarations {
    lassign $declaration direction msb lsb name
    puts $wrapper [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $wrapper "  $level u_model ([join [lmap declaration $declarations {format .%s(%s) [lindex $declaration 3] [lindex $declaration 3]}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
run_step "netlist" [list read_verilog $::env(HANDOFF_WRAPPER)]
run_step "link" [list link_design ${level}_model]
set arcs [llength [concat {*}[get_timing_edges -of_objects [get_cells u_model]]]]
if {!$arcs} {
    fault "link: the view gives no timing arc"
}

# CLOCKS
# The plain constraints' clocks alone, on the ports they name, since their other lines name cells inside
# the level.
set channel [open $::env(HANDOFF_SDC)]
set clock_lines [lsearch -all -inline -regexp [split [read $channel] \n] {^create_clock .*\[get_ports }]
close $channel
foreach line $clock_lines {
    run_step "clocks" $line
}
if {[llength [all_clocks]] != [llength $clock_lines]} {
    fault "clocks: [llength $clock_lines] clocks in the constraints, [llength [all_clocks]] on the view's ports"
}
note "link: ${level}_model links u_model to $library with $arcs timing arcs, clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }]"

if {$faults} {
    note "READBACK FAIL: $faults faults"
    close $report
    error "model readback of $level failed with $faults faults"
}
note "READBACK PASS"
close $report
