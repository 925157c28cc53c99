source flow/stage_checks.tcl
read_db $::env(RESULTS)/4_scan.odb
source flow/place_settings.tcl

# CHECKS BEFORE PLACEMENT
check_constraints_complete $::env(RESULTS)/5_global_setup.rpt
check_macros
check_supplies

# GLOBAL PLACEMENT
# At the level's target density, which flow/physical.mk gives with its reasons.
global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(RESULTS)/5_global.odb
write_def $::env(RESULTS)/5_global.def
write_verilog $::env(RESULTS)/5_global.v
