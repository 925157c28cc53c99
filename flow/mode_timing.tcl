source flow/read_layout.tcl

# SIGN-OFF MODE TIMING
# The routed level in one of the sign-off's modes (its own SDC, scan_en and test_mode held) at one
# corner a session, as the sign-off times it, on the parasitics that the routed report extracted for
# that corner.
set corner $::env(CORNER)
set upper [string toupper $corner]
set block_libs [expr {[info exists ::env(BLOCK_LIBS_$upper)] ? $::env(BLOCK_LIBS_$upper) : ""}]
foreach lib [concat $::env(${upper}_LIB_FILES) $block_libs] {
    read_liberty $lib
}
read_layout $::env(REPORT_DEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_$::env(MODE).sdc
read_spef $::env(REPORT_STEM)_$corner.spef

set report $::env(REPORT_STEM).$::env(MODE).rpt
set file [open $report a]
puts $file [format "%-5s %-5s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f ns" $::env(MODE) $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $file
tee -quiet -append -file $report.paths [list report_checks -path_delay [expr {$corner eq "fast" ? "min" : "max"}] \
    -group_path_count 5 -fields {slew capacitance fanout} -digits 3]
tee -quiet -append -file $report.paths {report_check_types -max_slew -max_capacitance -max_fanout -violators}
