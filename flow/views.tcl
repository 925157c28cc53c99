read_db $::env(RESULTS)/14_fill.odb

# ABSTRACT
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef $::env(RESULTS)/$::env(LEVEL).lef
}

# TIMING VIEW
# One corner a session, so that no other corner's delays leak into the view. The constraints are the
# functional ones with the clock ports undriven, and the wires are the routed level's, extracted for
# this corner.
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(RESULTS)/views.sdc
read_spef $::env(RESULTS)/14_fill_$::env(CORNER).spef
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) $::env(RESULTS)/$::env(LEVEL)_$::env(CORNER).lib
