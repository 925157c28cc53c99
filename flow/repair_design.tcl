source flow/stage_checks.tcl
read_db $::env(RESULTS)/6_stitch.odb
source flow/place_settings.tcl

# ELECTRICAL REPAIR
# Slew, capacitance and fanout (the Liberty's limit of 8), scan_en's tree among them.
estimate_parasitics -placement
repair_design

write_db $::env(RESULTS)/7_repair.odb
write_def $::env(RESULTS)/7_repair.def
