# UTILIZATION AND SHAPE
# The outline comes in whole rows, so 56% is met within one row's share of it, judged on the placed
# slice (CHECK_PLACED) as in the targets script. A miss that signoff/pending lists as slice_utilization
# is a listed miss, and a met target that is still listed fails, since its row must go. Rows whose
# reason starts with 'tool:' are judged elsewhere.
set cell_area 0.0
foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}
set core_width [to_microns [$core dx]]
set core_height [to_microns [$core dy]]
set utilization [expr {$cell_area / ($core_width * $core_height)}]
set rows [$block getRows]
if {![llength $rows]} {
    error "[$block getName] has no rows"
}
set row_count [expr {round($core_height / [to_microns [[[lindex $rows 0] getSite] getHeight]])}]
set row_share [expr {0.56 / $row_count}]

set pending_path [expr {[info exists ::env(TARGET_PENDING)] ? $::env(TARGET_PENDING) : "signoff/pending"}]
set listed 0
set file [open $pending_path]
foreach line [split [read $file] \n] {
    if {[regexp {^slice_utilization\s+(\S.*)$} $line -> reason] && ![string match tool:* $reason]} {
        set listed 1
    }
}
close $file

set met [expr {abs($utilization - 0.56) <= $row_share}]
set text [format "%.2f%% of the core, cells and SRAMs, target 56%% within one row's share (%.2f points of %d rows)" \
    [expr {100 * $utilization}] [expr {100 * $row_share}] $row_count]
if {![info exists ::env(CHECK_PLACED)]} {
    # The target is the placed slice's, as in the targets script: global placement comes before the
    # placement's repairs, whose buffers and sizing the floorplan counts in (flow/floorplan_slice.tcl).
    puts [format "%-22s %s  %s" "utilization" "not judged" \
        "[format %.2f [expr {100 * $utilization}]]% before the placement's repairs; judged on the placed slice"]
} elseif {$met && $listed} {
    verdict "utilization" 0 "$text (met, but still listed in $pending_path)"
} elseif {!$met && $listed} {
    puts [format "%-22s %s  %s" "utilization" miss "$text (listed in $pending_path)"]
} else {
    verdict "utilization" $met $text
}
verdict "core shape" [expr {abs($core_width / $core_height - 1.5) <= 0.02}] \
    [format "%.2f x %.2f um, %.3f:1" $core_width $core_height [expr {$core_width / $core_height}]]

# SRAM COLUMN
# From the south: pointer table R0, slot SRAMs 0 to 3 MX, R0, MX, R0; 0 back to back with the pointer
# table and 2 with 1; the slot SRAMs flush with the column's east side; channels of at least 18, 45 and 45 um.
set column_faults {}
set pointer [lmap m $macros {expr {[[$m getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist" ? $m : [continue]}}]
set slots [lmap m $macros {expr {[[$m getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist" ? $m : [continue]}}]
if {[llength $pointer] != 1 || [llength $slots] != 4} {
    lappend column_faults "[llength $pointer] pointer tables and [llength $slots] slot SRAMs"
} else {
    set column [concat $pointer $slots]
    set box [lmap m $column {$m getBBox}]
    foreach inst $column orient {R0 MX R0 MX R0} {
        if {[$inst getOrient] ne $orient} {
            lappend column_faults "[$inst getName] is [$inst getOrient], not $orient"
        }
    }
    for {set i 1} {$i < 5} {incr i} {
        if {[[lindex $box $i] yMin] < [[lindex $box [expr {$i - 1}]] yMax]} {
            lappend column_faults "[[lindex $column $i] getName] is not above [[lindex $column [expr {$i - 1}]] getName]"
        }
    }
    set gaps {}
    foreach {lower upper} {-1 0 0 1 1 2 2 3 3 4} {
        set bottom [expr {$lower < 0 ? [$core yMin] : [[lindex $box $lower] yMax]}]
        lappend gaps [to_microns [expr {[[lindex $box $upper] yMin] - $bottom}]]
    }
    lassign $gaps pointer_channel pointer_gap pair0_channel pair_gap pair1_channel
    if {$pointer_channel < 18 || $pair0_channel < 45 || $pair1_channel < 45} {
        lappend column_faults [format "channels %.2f, %.2f and %.2f um" $pointer_channel $pair0_channel $pair1_channel]
    }
    # back to back: the 1.8 um p-well that NW.b1 wants between two SRAMs' n-wells, rounded up to the
    # reservation period
    set back_to_back [expr {1.8 + $reserved_period}]
    if {$pointer_gap > $back_to_back || $pair_gap > $back_to_back} {
        lappend column_faults [format "pairs %.2f and %.2f um apart, not back to back" $pointer_gap $pair_gap]
    }
    if {[[lindex $box 0] xMin] != [$core xMin]} {
        lappend column_faults "pointer table off the west edge"
    }
    foreach slot $slots {
        if {abs([[$slot getBBox] xMax] - [[lindex $box 0] xMax]) > [to_dbu 1.0]} {
            lappend column_faults "[$slot getName] not flush with the column's east side"
        }
    }
}
verdict "SRAM column" [expr {[llength $column_faults] == 0}] [expr {[llength $column_faults] ? [join $column_faults {; }] : \
    [format "channels %.2f, %.2f, %.2f um" $pointer_channel $pair0_channel $pair1_channel]}]

# KEEP-OUTS
# No row within 3.44 um beside or 3.78 um above or below an SRAM, and once the cells are legal, no cell.
set halo_x [to_dbu 3.44]
set halo_y [to_dbu 3.78]
set objects [lmap row [$block getRows] {$row getBBox}]
if {[info exists ::env(CHECK_PLACED)]} {
    lappend objects {*}[lmap inst $cells {$inst getBBox}]
}
set intruders 0
foreach box $objects {
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[$box xMax] > [$keep_out xMin] - $halo_x && [$box xMin] < [$keep_out xMax] + $halo_x &&
            [$box yMax] > [$keep_out yMin] - $halo_y && [$box yMin] < [$keep_out yMax] + $halo_y} {
            incr intruders
        }
    }
}
verdict "keep-outs" [expr {$intruders == 0}] [format "%d rows%s inside an SRAM's keep-out" $intruders \
    [expr {[info exists ::env(CHECK_PLACED)] ? " or cells" : ""}]]

# PINS
# Every signal pin on the east edge on Metal3, the groups from the south in order and apart.
set groups {ring {ring_*} scan {scan_* test_mode} lpdu {lpdu_*} clocks {clk ring_clk rst_n ring_rst_n} state {state_*} frame {frame_*}}
set pin_faults {}
set spans {}
foreach {name patterns} $groups {
    set low [$die yMax]
    set high 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set port [$bterm getName]
        set member [expr {$name eq "ring" ? $port ni {ring_clk ring_rst_n} : 1}]
        if {!$member || ![llength [lmap pattern $patterns {expr {[string match $pattern $port] ? 1 : [continue]}}]]} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "Metal3" || [$box xMax] != [$die xMax]} {
                    lappend pin_faults "$port not on the east edge on Metal3"
                }
                set low [expr {min($low, [$box yMin])}]
                set high [expr {max($high, [$box yMax])}]
            }
        }
    }
    lappend spans $name $low $high
}
set previous 0
foreach {name low high} $spans {
    if {$low < $previous} {
        lappend pin_faults "group $name overlaps or precedes the one before"
    }
    set previous $high
}
set unplaced [llength [lmap bterm [$block getBTerms] {expr {[llength [$bterm getBPins]] ? [continue] : 1}}]]
if {$unplaced} {
    lappend pin_faults "$unplaced ports without a pin"
}
verdict "pins" [expr {[llength $pin_faults] == 0}] [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 4] {; }] : \
    "[llength [$block getBTerms]] ports, groups [join [lmap {n l h} $spans {format %s:%.0f-%.0f $n [to_microns $l] [to_microns $h]}] {, }] um"}]
