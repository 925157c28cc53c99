foreach lib $::env(POWER_LIBS) { read_liberty $lib }
foreach lef $::env(POWER_LEFS) { read_lef $lef }
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
source $::env(POWER_PORTS)

# ACTIVITY
# Each pin takes the simulated activity of its net, the way the sign-off annotates its own run.
source $::env(POWER_ACTIVITY)
foreach pin [get_pins -hierarchical *] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    set name [string map {\\ {}} [get_full_name $net]]
    if {[info exists ::power_activity($name)]} { sta::set_power_pin_activity $pin {*}$::power_activity($name) }
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists ::power_activity($name)] && [get_property $port direction] eq "input"} {
        sta::set_power_input_port_activity $port {*}$::power_activity($name)
    }
}
report_power

# CLOCK TREE
# Cells reached from the clock ports through buffers, inverters, delay cells and clock gates; a flop,
# a latch or a macro ends the walk. The alignment's delay cells stand in the tree, with leaves behind
# them.
set block [ord::get_db_block]
set edges [open $::env(POWER_OUT).tree w]
set nets {}
foreach port {clk ring_clk} { lappend nets [$block findNet $port] }
set tree [dict create]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        puts $edges "[$net getName]\t[$inst getName]\t$master\t$pin"
        set plain [string map {\\ {}} [$inst getName]]
        if {[dict exists $tree $plain]} continue
        set through [expr {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master] || ($master eq "sg13g2_slgcp_1" && $pin eq "CLK")}]
        if {!$through} continue
        dict set tree $plain $master
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            lappend nets [$out getNet]
            puts $edges "[[$out getNet] getName]\t[$inst getName]\t$master\tdrives"
        }
    }
}
close $edges

# INSTANCES
set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set origins [dict create]
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set plain [string map {\\ {}} $name]
    if {[dict exists $tree $plain]} {
        set class clock
    } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $cell]} {
        set class register
    } elseif {[regexp {^RM_IHPSG13} $cell]} {
        set class sram
    } elseif {$cell eq "arq_slice"} {
        set class slice
    } else {
        set class logic
    }
    puts $table [join [list $plain $cell $class {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        dict incr origins [lindex [get_property $pin activity] 2]
    }
}
close $table
puts "TREE CELLS [dict size $tree]"
puts "PINS $origins"
