package require json
set step $::env(TARGET_STEP)
set report [open $::env(TARGET_REPORT) w]
set failures 0
set listed_misses 0
set tool_passes 0

# PENDING TARGETS
# A miss that signoff/pending lists under the target's name, with underscores for spaces, is reported as
# a listed miss and does not fail the step. A listed target that is met fails, since its row must go.
# A row whose reason starts with 'tool:' stands for a fault of the sign-off command and is judged by its
# stand-in check in the shared step instead.
set pending_path [expr {[info exists ::env(TARGET_PENDING)] ? $::env(TARGET_PENDING) : "signoff/pending"}]
set pending [dict create]
set tool_rows [dict create]
set file [open $pending_path]
foreach line [split [read $file] \n] {
    if {[regexp {^([^\s:#]+)\s+(\S.*)$} $line -> key reason]} {
        if {[string match tool:* $reason]} {
            dict set tool_rows $key $reason
        } else {
            dict set pending $key 1
        }
    }
}
close $file

proc judge {name passed text} {
    set listed [dict exists $::pending [string map {" " _} $name]]
    if {$passed && !$listed} {
        set status pass
    } elseif {$passed} {
        set status FAIL
        append text " (met, but still listed in $::pending_path)"
        incr ::failures
    } elseif {$listed} {
        set status miss
        append text " (listed in $::pending_path)"
        incr ::listed_misses
    } else {
        set status FAIL
        incr ::failures
    }
    puts $::report [format "%-24s %s  %s" $name $status $text]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

if {$step in {slice top}} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
        read_lef $lef
    }
    read_def $::env(TARGET_DEF)
}

# SLICE UTILIZATION AND SHAPE
# Standard cells and SRAMs over the core, without fill, decap, tap or antenna cells, on the placed slice
# before the clock tree, where the floorplan sizes it. The outline comes in whole rows, so 56% is met
# within one row's share of it.
if {$step eq "slice"} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
            continue
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core_width [microns [$core dx]]
    set core_height [microns [$core dy]]
    set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
    set ratio [expr {$core_width / $core_height}]
    set rows [$block getRows]
    if {![llength $rows]} {
        error "$::env(TARGET_DEF) has no rows"
    }
    set row_count [expr {round($core_height / [microns [[[lindex $rows 0] getSite] getHeight]])}]
    set row_share [expr {56.0 / $row_count}]
    judge "slice utilization" [expr {abs($utilization - 56.0) <= $row_share}] \
        [format "%.2f%% of a %.2f x %.2f um core of %d rows (56%% within one row's share, %.2f points), %s" \
        $utilization $core_width $core_height $row_count $row_share $::env(TARGET_DEF)]
    judge "slice aspect ratio" [expr {abs($ratio - 1.5) <= 0.02}] [format "%.3f:1 (1.5:1 within 0.02)" $ratio]
}

# CHANNELS AT THE TOP
# Gaps between the slices and the die edge and between the slices of one column; the spine between the
# columns is not a channel.
if {$step eq "top"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set slices [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL" ? [$inst getBBox] : [continue]}
    }]
    if {[llength $slices] != 4} {
        error "[llength $slices] slices in $::env(TARGET_DEF), not 4"
    }
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set channels {}
    foreach column {west east} {
        set boxes [lmap box $slices {
            expr {(([$box xMin] + [$box xMax]) / 2 < $centre) == ($column eq "west") ? $box : [continue]}
        }]
        set boxes [lmap entry [lsort -integer -index 0 [lmap box $boxes {list [$box yMin] $box}]] {lindex $entry 1}]
        if {![llength $boxes]} {
            error "no slice in the $column column"
        }
        set outer [expr {$column eq "west" ? [[lindex $boxes 0] xMin] - [$die xMin] : [$die xMax] - [[lindex $boxes 0] xMax]}]
        lappend channels "$column edge" $outer
        lappend channels "$column south edge" [expr {[[lindex $boxes 0] yMin] - [$die yMin]}]
        lappend channels "$column north edge" [expr {[$die yMax] - [[lindex $boxes end] yMax]}]
        for {set i 1} {$i < [llength $boxes]} {incr i} {
            lappend channels "$column between slices" [expr {[[lindex $boxes $i] yMin] - [[lindex $boxes $i-1] yMax]}]
        }
    }
    set widest 0
    set texts {}
    foreach {name width} $channels {
        set widest [expr {max($widest, $width)}]
        lappend texts [format "%s %.2f" $name [microns $width]]
    }
    judge "top channels" [expr {[microns $widest] <= 30.0}] "[join $texts {, }] um (30 um at most)"
}

# IR DROP SHARED BETWEEN THE LEVELS
# The drops of the slice and the top add at a slice cell: each supply net's sum within 3%, from the
# sign-off reports of both levels.
if {$step eq "shared"} {
    proc drops {path} {
        set file [open $path]
        set data [json::json2dict [read $file]]
        close $file
        if {![dict exists $data checks ir items]} {
            error "$path has no ir check"
        }
        set result [dict create]
        foreach item [dict get $data checks ir items] {
            if {![regexp {^drop/(.+)$} [dict get $item name] -> net]} {
                continue
            }
            if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> value]} {
                error "$path: unparsed drop of $net: [dict get $item text]"
            }
            dict set result $net $value
        }
        if {![dict size $result]} {
            error "$path gives no drop per supply net"
        }
        return $result
    }
    set slice_drops [drops $::env(TARGET_SLICE_SIGNOFF)]
    set top_drops [drops $::env(TARGET_TOP_SIGNOFF)]
    foreach net [lsort -unique [concat [dict keys $slice_drops] [dict keys $top_drops]]] {
        if {![dict exists $slice_drops $net] || ![dict exists $top_drops $net]} {
            judge "IR drop $net" 0 "measured at one level only"
            continue
        }
        set slice_drop [dict get $slice_drops $net]
        set top_drop [dict get $top_drops $net]
        set total [expr {$slice_drop + $top_drop}]
        judge "IR drop $net" [expr {$slice_drop <= 2.0 && $top_drop <= 1.0 && $total <= 3.0}] \
            [format "slice %.3f%% (2%%) + top %.3f%% (1%%) = %.3f%% (3%%)" $slice_drop $top_drop $total]
    }

    # CLOCK SKEW AND INSERTION DELAY
    # From flat timing: the core clock's spread over the registers on both sides of the slice ports, held to
    # the 0.30 ns of the spine transfer budget, and the insertion delay at the registers of both levels.
    foreach path $::env(TARGET_FLAT_REPORTS) {
        set file [open $path]
        set text [read $file]
        close $file
        if {![regexp {mode (\w+), corner (\w+)} $text -> mode corner] ||
            ![regexp {port registers skew ([0-9.]+) over (\d+) pins} $text -> skew pins] ||
            ![regexp {insertion delay ([0-9.]+)} $text -> insertion]} {
            error "$path: unparsed flat timing report"
        }
        judge "port register skew $corner" [expr {$skew <= 0.30}] [format "%.4f ns over %d clock pins (0.30 ns), mode %s" $skew $pins $mode]
        set latencies [regexp -all -inline -line {^latency (\S+) .*max ([0-9.]+) ns$} $text]
        set levels [lmap {line group max} $latencies {format "%s %.3f" $group $max}]
        puts $report [format "%-24s %s  %s" "insertion delay $corner" figure \
            [format "%.3f ns at most; by level %s ns, mode %s" $insertion [join $levels {, }] $mode]]
    }
}

# FAULTS OF THE SIGN-OFF COMMAND
# TARGET_STAND_INS pairs each tool row's key with its stand-in's report, whose last line is the verdict
# (NAME PASS, or NAME FAIL with the reason). The row stays while the stand-in passes; a stand-in that
# fails, or whose report is missing or has no verdict, fails the step.
if {$step eq "shared"} {
    set stand_ins [expr {[info exists ::env(TARGET_STAND_INS)] ? $::env(TARGET_STAND_INS) : {}}]
    if {[llength $stand_ins] % 2} {
        error "TARGET_STAND_INS is not a list of keys and reports: $stand_ins"
    }
    foreach key [lsort [dict keys $tool_rows]] {
        set name [string map {_ " "} $key]
        set path [expr {[dict exists $stand_ins $key] ? [dict get $stand_ins $key] : ""}]
        if {$path eq ""} {
            set status FAIL
            set text "no stand-in report given for the tool row in $pending_path"
        } elseif {![file exists $path] || [file size $path] == 0} {
            set status FAIL
            set text "stand-in report $path is missing or empty"
        } else {
            set file [open $path]
            set lines [lmap line [split [read $file] \n] {expr {[string trim $line] eq "" ? [continue] : $line}}]
            close $file
            set verdicts [lmap line $lines {expr {[regexp {^[A-Z][A-Z -]* (PASS|FAIL)(: .*)?$} $line] ? $line : [continue]}}]
            if {[llength $verdicts] != 1 || [lindex $verdicts 0] ne [lindex $lines end]} {
                set status FAIL
                set text "stand-in report $path has no verdict as its last line"
            } elseif {[regexp {^[A-Z][A-Z -]* PASS$} [lindex $verdicts 0]]} {
                set status tool
                set text "stand-in [lindex $verdicts 0] ($path); the sign-off command's fault stays listed in $pending_path"
                incr tool_passes
            } else {
                set status FAIL
                set text "stand-in [lindex $verdicts 0] ($path)"
            }
        }
        if {$status eq "FAIL"} {
            incr failures
        }
        puts $report [format "%-24s %s  %s" $name $status $text]
    }
}

if {$listed_misses} {
    puts $report "targets missed and listed in $pending_path: $listed_misses"
}
if {$tool_passes} {
    puts $report "sign-off faults listed in $pending_path with passing stand-ins: $tool_passes"
}
close $report
set file [open $::env(TARGET_REPORT)]
puts -nonewline [read $file]
close $file
if {$failures} {
    error "$failures targets failed"
}
