read_db $::env(RESULTS)/8_place.odb

# ABSTRACT
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef $::env(RESULTS)/arq_slice.lef
}

# TIMING VIEW
# One corner a session, so that no other corner's delays leak into the view; the constraints are the
# functional ones without the driving cell of the inputs, which the top's own drivers replace.
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(RESULTS)/views.sdc
source flow/wire_rc.tcl
estimate_parasitics -placement
write_timing_model -library_name arq_slice_$::env(CORNER) $::env(RESULTS)/arq_slice_$::env(CORNER).lib
