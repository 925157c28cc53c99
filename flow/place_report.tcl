# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(BLOCK_LIBS_SLOW)] {
    read_liberty $lib
}
read_def $::env(RESULTS)/8_place.def
read_sdc $::env(RESULTS)/1_synth.sdc
source flow/wire_rc.tcl

# SETUP AT THE SLOW CORNER
# Placement wires, the constraints' uncertainty and 5% derates, ideal clocks.
estimate_parasitics -placement
set reports $::env(RESULTS)/8_place
report_worst_slack -max > $reports.slack.rpt
report_tns >> $reports.slack.rpt
report_checks -path_delay max -format end -group_path_count 30 >> $reports.slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
