# LIBRARIES AND CONSTRAINTS
# A top reads the slice's own timing view as well. A constraint that names nothing, or that the timer
# drops, stops the stage.
foreach lib [concat $::env(SLOW_LIB_FILES) [expr {[info exists ::env(BLOCK_LIBS_SLOW)] ? $::env(BLOCK_LIBS_SLOW) : ""}]] {
    read_liberty $lib
}
tee -variable constraint_messages [list read_sdc $::env(RESULTS)/1_synth.sdc]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $constraint_messages first]} {
    error "constraints: $first"
}
source flow/wire_rc.tcl

# CELLS
# One site of padding on each side of the cells with five or more signal pins, listed from the Liberty.
set_dont_use $::env(PNR_DONT_USE)
set padded_cells {}
set padding_list [open $::env(PADDING_CELLS)]
foreach line [split [read $padding_list] \n] {
    if {$line ne ""} {
        lappend padded_cells $line
    }
}
close $padding_list
set_placement_padding -masters $padded_cells -left 1 -right 1

# LAYERS
# Clock nets above the leaf level keep to Metal4 and Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
