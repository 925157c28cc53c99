set report_path $::env(ANTENNA_REPORT)
set tool_report [file rootname $report_path].antenna.rpt
set net_report [file rootname $report_path].net.rpt
if {![llength $::env(BLOCK_LEFS)]} {
    error "block antennas: no block LEF given"
}
foreach path [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS) $::env(ANTENNA_DEF)] {
    if {![file readable $path] || [file size $path] == 0} {
        error "block antennas: $path is missing or empty"
    }
}

# LAYOUT
# The masters that the block LEFs add are the hardened blocks. The SRAMs come with the kit's views.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set block_masters {}
foreach lef $::env(BLOCK_LEFS) {
    set libraries [[ord::get_db] getLibs]
    read_lef $lef
    foreach library [[ord::get_db] getLibs] {
        if {$library ni $libraries} {
            lappend block_masters {*}[lmap master [$library getMasters] {$master getName}]
        }
    }
}
if {![llength $block_masters]} {
    error "block antennas: the block LEFs define no macro"
}
read_def $::env(ANTENNA_DEF)
set block [ord::get_db_block]

# REPORT READER
# Each check of a pin on a layer is a ratio line followed by its required ratio. A line of any other form
# stops the check. Returns {net pin layer kind ratio required violated} for each check.
proc read_antenna_report {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set checks {}
    set net ""
    set pin ""
    set layer ""
    set ratio ""
    set number 0
    foreach line $lines {
        incr number
        if {[string trim $line] eq ""} {
            continue
        } elseif {[regexp {^Net: (\S+)$} $line -> net]} {
            set pin ""
            set layer ""
        } elseif {$net ne "" && [regexp {^  Pin: +(\S+) \(\S+\)$} $line -> pin]} {
            set layer ""
        } elseif {$pin ne "" && [regexp {^    Layer: (\S+)$} $line -> layer]} {
            set ratio ""
        } elseif {$layer ne "" && [regexp {^      (Partial|Cumulative) area ratio: +([0-9]+\.[0-9]+)$} $line -> scope ratio]} {
            continue
        } elseif {$ratio ne "" && [regexp {^      Required ratio: +([0-9]+\.[0-9]+) \(((Gate|Side|Cumulative|Cumulative side) area)\) ?(\(VIOLATED\))? *$} \
            $line -> required kind -> violated] && ($scope eq "Cumulative") == [string match Cumulative* $kind]} {
            lappend checks [list $net $pin $layer $kind $ratio $required [expr {$violated ne ""}]]
            set ratio ""
        } else {
            error "block antennas: unparsed line $number of $path: $line"
        }
    }
    return $checks
}

# the cumulative check nearest its limit, as {fraction ratio required pin layer kind}
proc worst_cumulative {checks} {
    set worst {}
    foreach check $checks {
        lassign $check net pin layer kind ratio required
        if {[string match Cumulative* $kind] && $required > 0} {
            set fraction [expr {$ratio / $required}]
            if {![llength $worst] || $fraction > [lindex $worst 0]} {
                set worst [list $fraction $ratio $required $pin $layer [string tolower $kind]]
            }
        }
    }
    return $worst
}

proc block_instances {net} {
    set instances {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $::block_masters} {
            lappend instances [[$iterm getInst] getName]
        }
    }
    return [lsort -unique $instances]
}

# WHOLE LEVEL
# The router's own check over every net; its report lists the nets over the ratio.
file delete $tool_report
set over_count [check_antennas -report_file $tool_report]
if {$over_count && ![file exists $tool_report]} {
    error "block antennas: $over_count nets over the ratio and no report"
}
set over_checks [expr {[file exists $tool_report] ? [read_antenna_report $tool_report] : {}}]
set over_nets [lsort -unique [lmap check $over_checks {expr {[lindex $check 6] ? [lindex $check 0] : [continue]}}]]
set listed_nets [lsort -unique [lmap check $over_checks {lindex $check 0}]]
if {[llength $over_nets] != $over_count || $listed_nets ne $over_nets} {
    error "block antennas: the router counts $over_count nets over the ratio, its report flags [llength $over_nets] of [llength $listed_nets]"
}
set over_lines {}
set over_at_blocks 0
foreach name $over_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "block antennas: net $name of the report is not in $::env(ANTENNA_DEF)"
    }
    set instances [block_instances $net]
    incr over_at_blocks [expr {[llength $instances] > 0}]
    set flagged [lmap check $over_checks {expr {[lindex $check 0] eq $name && [lindex $check 6] ? $check : [continue]}}]
    set texts [lmap check $flagged {
        lassign $check net pin layer kind ratio required
        format "%s against %s (%s) at %s %s" $ratio $required [string tolower $kind] $pin $layer
    }]
    lappend over_lines [format "over %s  %s; blocks %s" $name [join $texts {; }] \
        [expr {[llength $instances] ? [join $instances {, }] : "none"}]]
}

# NETS INTO BLOCK INPUTS
# Each net that reaches a block input is checked alone with the values of every pin and layer, so that
# the margin of a passing net is known too. A net's figure is its cumulative check nearest the limit.
set input_pins {}
set input_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend input_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            lappend input_nets [$net getName]
        }
    }
}
set input_nets [lsort -unique $input_nets]
set evaluated_pins {}
set net_lines {}
foreach name $input_nets {
    file delete $net_report
    set net_over [check_antennas -net $name -verbose -report_file $net_report]
    if {![file exists $net_report]} {
        error "block antennas: no report for net $name"
    }
    set checks [read_antenna_report $net_report]
    if {[llength [lsort -unique [lmap check $checks {lindex $check 0}]]] > 1} {
        error "block antennas: the report of net $name covers other nets"
    }
    set flagged [llength [lmap check $checks {expr {[lindex $check 6] ? 1 : [continue]}}]]
    if {($net_over != 0) != ($flagged != 0)} {
        error "block antennas: net $name counts $net_over over the ratio with $flagged checks flagged"
    }
    foreach check $checks {
        if {[lindex $check 1] in $input_pins && [string match Cumulative* [lindex $check 3]] && [lindex $check 5] > 0} {
            lappend evaluated_pins [lindex $check 1]
        }
    }
    set worst [worst_cumulative $checks]
    if {[llength $worst]} {
        lassign $worst fraction ratio required pin layer kind
        lappend net_lines [list $fraction [format "net %s  %s against %s (%.3f of the limit, %s) at %s %s%s" \
            $name $ratio $required $fraction $kind $pin $layer [expr {$net_over ? ", over" : ""}]]]
    }
}
set evaluated_pins [lsort -unique $evaluated_pins]
set skipped_pins [lmap pin $input_pins {expr {$pin in $evaluated_pins ? [continue] : $pin}}]
set net_lines [lsort -real -decreasing -index 0 $net_lines]

# REPORT
set faults {}
if {$over_count} {
    lappend faults "$over_count [expr {$over_count == 1 ? "net" : "nets"}] over the ratio"
}
if {![llength $net_lines]} {
    lappend faults "no net into a block input evaluated"
}
set report [open $report_path w]
puts $report "block antennas of [$block getName] ($::env(ANTENNA_DEF)), blocks [join [lsort -unique $block_masters] {, }]"
puts $report "nets over the ratio $over_count, reaching a block pin $over_at_blocks"
foreach line $over_lines {
    puts $report $line
}
puts $report "block input pins evaluated [llength $evaluated_pins] of [llength $input_pins], on [llength $net_lines] of [llength $input_nets] nets"
if {[llength $skipped_pins]} {
    puts $report "block input pins without a check [join [lrange $skipped_pins 0 9] {, }][expr {[llength $skipped_pins] > 10 ? ", ..." : ""}]"
}
if {[llength $net_lines]} {
    puts $report "worst [string range [lindex $net_lines 0 1] 4 end]"
}
foreach entry $net_lines {
    puts $report [lindex $entry 1]
}
puts $report [expr {[llength $faults] ? "BLOCK ANTENNAS FAIL: [join $faults {, }]" : "BLOCK ANTENNAS PASS"}]
close $report
if {[llength $faults]} {
    error "block antennas: [join $faults {, }]"
}
