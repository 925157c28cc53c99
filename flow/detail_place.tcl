source flow/stage_checks.tcl
read_db $::env(RESULTS)/7_repair.odb
source flow/place_settings.tcl

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
check_macros
check_supplies

report_design_area

# CONGESTION
# A trial global route on a copy of the design; its report lists the crowded places.
check_routability -allow_congestion -report_file $::env(RESULTS)/8_place.congestion.rpt

write_db $::env(RESULTS)/8_place.odb
write_def $::env(RESULTS)/8_place.def
