source flow/read_layout.tcl

# LAYOUT AT EVERY CORNER
# The routed level with each corner's Liberty and parasitics, so that the port budgets' reference
# register is the one nearest the mean clock arrival at every corner, as sign-off picks it.
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
    set upper [string toupper $corner]
    foreach lib [concat $::env(${upper}_LIB_FILES) $::env(BLOCK_LIBS_$upper)] {
        read_liberty -corner $corner $lib
    }
}
read_layout $::env(HANDOFF_DEF)
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_STEM)_$corner.spef
}

# CONSTRAINTS OF THE MODE
# The mode's own file, with the tree built, as sign-off reads it; the timer then writes what it holds,
# with the helpers' results in place of the calls.
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_$::env(MODE).sdc
write_sdc -no_timestamp $::env(HANDOFF_SDC)

set channel [open $::env(HANDOFF_SDC)]
set text [read $channel]
close $channel
if {[regexp -line {^.*\msource\M.*$} $text line]} {
    error "$::env(HANDOFF_SDC) still sources a file: $line"
}
if {[string first [pwd] $text] >= 0} {
    error "$::env(HANDOFF_SDC) names the project's folder"
}
puts "$::env(HANDOFF_SDC): [llength [split $text \n]] lines"
