source flow/metal5_rule.tcl
source flow/read_layout.tcl

# LAYOUT AND LIBRARIES
define_corners slow typ fast
foreach corner {slow typ fast} {
    set upper [string toupper $corner]
    set block_libs [expr {[info exists ::env(BLOCK_LIBS_$upper)] ? $::env(BLOCK_LIBS_$upper) : ""}]
    foreach lib [concat $::env(${upper}_LIB_FILES) $block_libs] {
        read_liberty -corner $corner $lib
    }
}
read_layout $::env(REPORT_DEF)
set ::clock_tree_built 1
read_sdc $::env(RESULTS)/1_synth.sdc

# PARASITICS
# Extracted with the kit's rules, which are nominal: the slow corner takes 12% more capacitance and
# the fast one 12% less, the spread of the kit's maximum and minimum rule sets.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
set stem $::env(REPORT_STEM)
write_spef $stem.spef
set file [open $stem.spef]
set nominal [read $file]
close $file
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" text]} {
        error "$stem.spef gives its capacitance in another unit"
    }
    set file [open ${stem}_$corner.spef w]
    puts -nonewline $file $text
    close $file
    read_spef -corner $corner ${stem}_$corner.spef
}
file delete $stem.spef

# SLACK
set report [open $stem.timing.rpt w]
proc line {text} {
    puts $::report $text
    puts $text
}
foreach corner {slow typ fast} {
    line [format "%-5s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# CLOCKS
# Latency at the register clock pins of each clock (least, mean and greatest), and each SRAM clock pin
# against the mean of its wrapper's registers, at the slow corner.
proc clock_arrival {pin corner} {
    return [get_property $pin arrival_max_rise]
}

foreach corner {slow} {
    foreach clock {clk ring_clk} {
        set arrivals {}
        foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered -cells] -filter "is_clock==1"] {
            lappend arrivals [clock_arrival $pin $corner]
        }
        set arrivals [lsearch -all -inline -not -regexp $arrivals {INF|^$}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        line [format "%-5s %-8s latency at %5d register pins: least %.3f, mean %.3f, greatest %.3f ns, spread %.3f ns" \
            $corner $clock [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
            [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    }
    foreach inst [get_cells -quiet -filter "ref_name=~RM_IHPSG13_*"] {
        set name [get_full_name $inst]
        set wrapper [regsub {\.(u|g)_macro.*$} $name {}]
        set registers {}
        foreach cell [all_registers -clock clk -edge_triggered -cells] {
            if {[string first "$wrapper." [get_full_name $cell]] == 0 && $cell ne $inst} {
                lappend registers $cell
            }
        }
        set arrivals [lmap cell $registers {clock_arrival [get_pins -of_objects $cell -filter "lib_pin_name==CLK"] $corner}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} {
                line [format "%-5s %-45s %.3f ns, %.3f ns ahead of its %d wrapper registers" $corner [get_full_name $pin] \
                    [clock_arrival $pin $corner] [expr {$mean - [clock_arrival $pin $corner]}] [llength $registers]]
            }
        }
    }
}

close $report

# PATHS AND LIMITS
foreach {corner kind} {slow max fast min} {
    tee -quiet -append -file $stem.timing.rpt [list report_checks -path_delay $kind -corner $corner \
        -group_path_count 5 -fields {slew capacitance fanout} -digits 3]
}
tee -append -file $stem.timing.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $stem.timing.rpt report_design_area
