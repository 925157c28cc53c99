set top $env(SYNTH_TOP)
set results $env(SYNTH_RESULTS)

# LIBRARIES
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef {*}$env(SYNTH_LEFS)
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# REGISTERS
# Registers keep their names and are never joined, so that sign-off's register-by-register
# comparison with the RTL finds each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# SOURCES
set blackboxes {}
foreach module $env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top -include $env(SYNTH_INCLUDE) {*}$blackboxes {*}$env(SYNTH_SOURCES)

# CONSTRAINTS
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# CLOCK GATES
# Every clock gate is the cell u_cell of the RTL's gate wrapper. It is kept even where its enable is
# constant, which synthesis would otherwise sweep away.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == $env(SYNTH_CLOCK_GATE)" *.u_cell]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize {*}$env(SYNTH_OPTIONS) -stages $results/synth_stages
write_netlist $results/1_synth.v

# REPORTS
report_results > $results/synth_results.txt
report_estimate > $results/synth_estimate.txt
report_cell_usage > $results/synth_cell_usage.txt
report_checks -path_count 20 > $results/synth_checks.txt
report_check_types -violators > $results/synth_design_rules.txt

# CELL COUNTS
# Logic cells leave out buffers and tie cells. Macros and hardened blocks are counted apart.
set counts [dict create all 0 logic 0 buffer 0 tie 0 macro 0]
foreach cell [get_cells *] {
    dict incr counts all
    set name [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || $name in $env(SYNTH_BLACKBOXES)} {
        dict incr counts macro
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffer
    } elseif {[string match sg13g2_tie* $name]} {
        dict incr counts tie
    } else {
        dict incr counts logic
    }
}
set file [open $results/cells.txt w]
foreach key {logic all buffer tie macro} {
    puts $file [format "%-9s %d" $key [dict get $counts $key]]
}
close $file
