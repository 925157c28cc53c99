# REGISTERS AT THE DATA PORTS
# The clock pins of the registers that a level's data ports or its blocks' data pins reach without
# passing another register; clocks, resets, the ring and scan are left out.
proc port_register_clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects $cell] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc level_port_register_pins {} {
    set pins [dict create]
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        if {[regexp {^(clk|ring_|rst_n|scan_|test_mode)} [get_full_name $port]]} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -flat -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -flat -only_cells]
        }
        foreach pin [port_register_clock_pins $cells] {
            dict set pins [get_full_name $pin] $pin
        }
    }
    return [dict values $pins]
}

proc block_port_register_pins {blocks} {
    set pins [dict create]
    foreach inst $blocks {
        foreach pin [get_pins [$inst getName]/*] {
            if {[regexp {^(clk|ring_|rst_n|scan_|test_mode)} [file tail [get_full_name $pin]]]} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                set cells [get_fanin -to $pin -startpoints_only -flat -only_cells]
            } else {
                set cells [get_fanout -from $pin -endpoints_only -flat -only_cells]
            }
            foreach clock_pin [port_register_clock_pins $cells] {
                dict set pins [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    return [dict values $pins]
}
