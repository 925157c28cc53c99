set level $::env(HANDOFF_LEVEL)
set block_libs $::env(HANDOFF_BLOCK_LIBS)
foreach path [concat $::env(HANDOFF_LIBS) $block_libs $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
    if {![file readable $path] || [file size $path] == 0} {
        error "timing readback: $path is missing or empty"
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

# LIBERTY AND NETLIST
# The kit's libraries of the corner and the blocks' hand-off views, linked by the hand-off netlist.
foreach lib [concat $::env(HANDOFF_LIBS) $block_libs] {
    run_step "liberty [file tail $lib]" [list read_liberty $lib]
}
run_step "netlist" [list read_verilog $::env(HANDOFF_NETLIST)]
run_step "link" [list link_design $level]
set instances [get_cells *]
note "netlist [file tail $::env(HANDOFF_NETLIST)]: $level linked, [llength $instances] instances, [llength [get_nets *]] nets"

set linked_counts [dict create]
foreach instance $instances {
    set lib_cell [get_lib_cells -quiet -of_objects $instance]
    dict incr linked_counts [expr {$lib_cell eq "" ? "" : [get_full_name $lib_cell]}]
}
if {[dict exists $linked_counts ""]} {
    fault "link: [dict get $linked_counts ""] instances have no Liberty cell"
}
foreach lib $block_libs {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {![regexp {library\s*\(\s*(\w+)\s*\)} $text -> library] || ![regexp {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]} {
        fault "liberty [file tail $lib]: no library or cell found"
        continue
    }
    set linked [expr {[dict exists $linked_counts $library/$cell] ? [dict get $linked_counts $library/$cell] : 0}]
    if {!$linked} {
        fault "liberty [file tail $lib]: no instance of $cell is linked to $library"
    }
    note "liberty [file tail $lib]: $linked instances of $cell linked to $library"
}

# PARASITICS
# Every driver that has a load is annotated. A driver with no load (an unused SRAM output bit, a dummy
# load of the clock tree) has no wire to extract and is counted apart.
run_step "parasitics" [list read_spef $::env(HANDOFF_SPEF)]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "timing readback: unparsed annotation report: $annotation"
}
set section [lindex [regexp -inline {Found \d+ unannotated drivers\.?\n(.*?)Found \d+ partially} $annotation] 1]
set unannotated 0
set dangling 0
foreach name [split [string trim $section] \n] {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq ""} {
        set pin [get_ports -quiet [string trim $name]]
    }
    if {$pin eq ""} {
        error "timing readback: unannotated driver $name is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$loads} {
        incr unannotated
    } else {
        incr dangling
    }
}
if {$unannotated + $dangling != $listed} {
    error "timing readback: $listed unannotated drivers listed, [expr {$unannotated + $dangling}] read"
}
if {$unannotated || $partial} {
    fault "parasitics: $unannotated drivers with loads unannotated, $partial partially annotated"
}
note "parasitics [file tail $::env(HANDOFF_SPEF)]: $unannotated drivers with loads unannotated, $partial partially, $dangling without loads"

# PLAIN CONSTRAINTS
# The file is read as any timer reads an SDC: it may source nothing and name no file of the project.
set channel [open $::env(HANDOFF_SDC)]
set text [read $channel]
close $channel
set before $faults
set line_number 0
foreach line [split $text \n] {
    incr line_number
    if {[regexp {\msource\M} $line]} {
        fault "constraints line $line_number sources a file: $line"
    }
    if {[string first [pwd] $line] >= 0 || [regexp {[\w/.-]+\.(tcl|sdc|v)\M} $line]} {
        fault "constraints line $line_number names a file: $line"
    }
}
run_step "constraints" [list read_sdc $::env(HANDOFF_SDC)]
sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set setup_check [string trim [sta::redirect_string_end]]
foreach line [split $setup_check \n] {
    if {[regexp {^\S} $line]} {
        fault "constraints: $line"
    }
}

# Endpoints that the timer finds without a check of each kind are listed, not judged: a reset pin bounded
# by set_max_delay alone, with hold cut, counts among them.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_check [split [string trim [sta::redirect_string_end]] \n]
set open_endpoints [lmap line [lrange $endpoint_check 1 end] {string trim $line}]
set clocks [lmap clock [all_clocks] {format "%s %.3f ns" [get_name $clock] [get_property $clock period]}]
note "constraints [file tail $::env(HANDOFF_SDC)]: [expr {$faults - $before}] faults, clocks [join $clocks {, }]"
if {[llength $open_endpoints]} {
    note "constraints: [llength $open_endpoints] endpoints without every check ([join [lrange $open_endpoints 0 3] {, }][expr {[llength $open_endpoints] > 4 ? ", ..." : ""}])"
}

# TIMING
note [format "timing %s %s: setup worst %.3f ns, total %.3f ns, hold worst %.3f ns, total %.3f ns" \
    $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER) [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]

if {$faults} {
    note "READBACK FAIL: $faults faults"
    close $report
    error "timing readback of $level failed with $faults faults"
}
note "READBACK PASS"
close $report
