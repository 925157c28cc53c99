source flow/stage_checks.tcl
read_db $::env(RESULTS)/7_repair.odb
source flow/place_settings.tcl

# PLACEMENT REGIONS
# Regions steer global placement only. The legalizer takes a region as a fence that no other cell may
# enter, and the channels they cover also hold the SRAMs' read registers, ties and repair buffers.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    if {[$group getRegion] ne "NULL"} {
        odb::dbGroup_destroy $group
    }
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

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
