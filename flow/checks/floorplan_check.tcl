source flow/metal5_rule.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [$block getTech]
set level $::env(LEVEL)
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {name passed detail} {
    puts [format "%-22s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc microns {dbu} {
    return [format %.2f [to_microns $dbu]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [list [$inst getName] $inst]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        lappend cells $inst
    }
}
set macros [lmap pair [lsort -dictionary -index 0 $macros] {lindex $pair 1}]

# ROUTING LAYERS
set signal_layers "[[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
set clock_layers "[[$tech findRoutingLayer [$block getMinLayerForClock]] getName]-[[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]"
verdict "routing layers" [expr {$signal_layers eq "Metal2-Metal5" && $clock_layers eq "Metal4-Metal5"}] \
    "signals $signal_layers, clock trunks $clock_layers"

# METAL5 RESERVATION
set period [to_dbu $reserved_period]
set blocked 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set track [expr {round(double([$box yMin] + [$box yMax]) / 2 / $period) * $period}]
    if {[[$box getTechLayer] getName] eq "Metal5" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] &&
        [$box yMin] <= $track && [$box yMax] >= $track} {
        incr blocked
    }
}
set tracks [expr {[$die yMax] / $period + 1}]
set intruders [check_metal5_reservation]
verdict "Metal5 reservation" [expr {$blocked >= $tracks && $intruders == 0}] \
    "$blocked of $tracks reserved tracks blocked, $intruders supply or pin shapes on them"

# ROW ORIGIN
set row_faults 0
set first_row [to_dbu 1e6]
foreach row [$block getRows] {
    set first_row [expr {min($first_row, [lindex [$row getOrigin] 1])}]
}
foreach row [$block getRows] {
    set steps [expr {double([lindex [$row getOrigin] 1] - $first_row) / [to_dbu 3.78]}]
    set expected [expr {round($steps) % 2 ? "MX" : "R0"}]
    if {abs($steps - round($steps)) > 1e-6 || [$row getOrient] ne $expected} {
        incr row_faults
    }
}
verdict "row origin" [expr {[rail_takes_stack [to_microns $first_row]] && $row_faults == 0}] \
    "first row at y = [microns $first_row] um, [format %.2f [reserved_distance [to_microns $first_row]]] um from a reserved track, $row_faults rows out of step"

# SCAN
set plain_flops 0
set loose_enables 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $cells {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_dfrbp} [$master getName]]} {
        incr plain_flops
    }
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [regexp {slgcp} [$master getName]]} {
        continue
    }
    # scan_en reaches every enable through buffers and pairs of inverters
    set net [$enable getNet]
    set inversions 0
    while {$net ne "NULL" && $net ne $scan_enable} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
            set net NULL
            break
        }
        incr inversions [expr {$kind eq "inv"}]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || $inversions % 2} {
        incr loose_enables
    }
}
verdict "scan flops" [expr {$plain_flops == 0 && $loose_enables == 0}] \
    "$plain_flops flops without scan, $loose_enables scan enables not driven from scan_en"

# SCAN CHAINS
# From each scan_in port, scan input to output, through buffers, up to the scan_out port or the first
# slice; every scan flop on exactly one chain, and no chain ending on a synchronizer's first stage.
proc scan_successor {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup* [$inst getName]]) ||
                ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
                lappend found $iterm
            } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

if {[info exists ::env(CHECK_PLACED)]} {
    set chain_faults {}
    set on_chains 0
    set lengths {}
    for {set chain 0} {$chain <= 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        while {1} {
            set next [scan_successor $net]
            if {[llength $next] != 1} {
                lappend chain_faults "chain $chain forks or stops after [expr {$last eq "" ? "its port" : [$last getName]}]"
                break
            }
            if {[$next getTypeName] eq "dbBTerm" || [[[$next getInst] getMaster] isBlock] ||
                [string match scan_lockup* [[$next getInst] getName]]} {
                break
            }
            set last [$next getInst]
            incr length
            set net [[$last findITerm Q] getNet]
        }
        if {$last ne "" && [regexp {stage1} [$last getName]]} {
            lappend chain_faults "chain $chain ends on [$last getName]"
        }
        lappend lengths $length
        incr on_chains $length
    }
    set scan_flops [llength [lmap inst $cells {expr {[$inst findITerm SCD] ne "NULL" ? 1 : [continue]}}]]
    if {$on_chains != $scan_flops} {
        lappend chain_faults "$on_chains flops on chains of $scan_flops"
    }
    verdict "scan chains" [expr {[llength $chain_faults] == 0}] [expr {[llength $chain_faults] ? \
        [join [lrange $chain_faults 0 4] {; }] : "nine chains of [join $lengths {, }] flops"}]
}

# LEVEL TARGETS
if {$level eq "arq_slice"} {
    source flow/checks/slice_targets.tcl
} else {
    source flow/checks/top_targets.tcl
}

if {$failures} {
    error "$failures floorplan and scan checks failed"
}
puts "All floorplan and scan checks pass"
