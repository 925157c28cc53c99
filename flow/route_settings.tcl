# THREADS
set_thread_count $::env(ROUTE_THREADS)

# CORNERS
# Setup is judged at the slow corner and hold at the fast one, in one session, unless a stage names
# its corners (ROUTE_CORNERS). A top reads the slice's own view of each corner as well.
set route_corners [expr {[info exists ::env(ROUTE_CORNERS)] ? $::env(ROUTE_CORNERS) : {slow fast}}]
define_corners {*}$route_corners
foreach corner $route_corners {
    set upper [string toupper $corner]
    set block_libs [expr {[info exists ::env(BLOCK_LIBS_$upper)] ? $::env(BLOCK_LIBS_$upper) : ""}]
    foreach lib [concat $::env(${upper}_LIB_FILES) $block_libs] {
        read_liberty -corner $corner $lib
    }
}

# CONSTRAINTS
# Behind the tree the constraints are read with the clock propagated and the port budgets counted
# from the mean arrival at the registers. A constraint that names nothing, or that the timer drops,
# stops the stage.
# The router's own notes that its hooks name are let through.
source $::env(ROUTE_HOOKS)
proc read_constraints {} {
    tee -variable constraint_messages [list read_sdc $::env(RESULTS)/1_synth.sdc]
    foreach {message kind code} [regexp -all -inline {\[(WARNING|ERROR) (STA-[0-9]+)\][^\n]*} $constraint_messages] {
        if {$kind eq "ERROR" || $code ni [tolerated_constraint_messages]} {
            error "constraints: $message"
        }
    }
}
read_constraints
source flow/wire_rc.tcl

# CELLS
set_dont_use $::env(PNR_DONT_USE)
set padding_list [open $::env(PADDING_CELLS)]
set padded_cells [lsearch -all -inline -not [split [read $padding_list] \n] {}]
close $padding_list
set_placement_padding -masters $padded_cells -left 1 -right 1

# LAYERS
# Signals on Metal2 to Metal5 (Metal1 for pin access). Clock nets that reach no register or macro pin
# are routed globally on Metal4 and Metal5; flow/route_layers.tcl holds the detailed route to that too.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# EXTRACTED PARASITICS
# The kit's extraction rules are nominal. The slow corner takes 12% more capacitance and the fast one
# 12% less, the spread of the kit's maximum and minimum rule sets. Each corner's SPEF is written beside
# the stage and read back for its corner.
set corner_capacitance {slow 1.12 fast 0.88 typ 1.0}

proc extract_corners {stem corners} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $stem.spef
    set file [open $stem.spef]
    set nominal [read $file]
    close $file
    foreach corner $corners {
        set scaled [dict get $::corner_capacitance $corner]
        if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scaled PF" text]} {
            error "$stem.spef gives its capacitance in another unit"
        }
        set file [open ${stem}_$corner.spef w]
        puts -nonewline $file $text
        close $file
    }
}

proc read_corner_parasitics {stem corners} {
    foreach corner $corners {
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

# SLACK
# Setup at the slow corner and hold at the fast one, worst and total, in ns; a corner that the session
# does not load gives none.
proc corner_slacks {} {
    set slacks {}
    foreach {corner kind} {slow max fast min} {
        if {$corner in $::route_corners} {
            lappend slacks [sta::worst_slack -$kind -corner $corner] [sta::total_negative_slack -$kind -corner $corner]
        } else {
            lappend slacks NaN NaN
        }
    }
    return $slacks
}

# SUPPLIES
# Cells added after the grid (antenna diodes, fillers) join the rails.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}
