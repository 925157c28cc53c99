# GLOBAL ROUTING CAPACITY
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL ROUTE
# The congestion report lists every routing cell over the adjusted capacity. The stage stops where the
# router finds the die unlikely to close in detailed routing (GRT-9012), once the report is written.
proc route_globally {report} {
    tee -variable messages [list global_route -allow_congestion -congestion_report_file $report]
    set file [open $report]
    set cells [regexp -all {congestion:} [read $file]]
    close $file
    puts "Routing cells over the adjusted capacity: $cells (listed in $report)"
    if {[regexp {\[[A-Z]+ GRT-9012\][^\n]*} $messages overflow]} {
        return $overflow
    }
    return ""
}

# CLOCK NETS ABOVE THE LEAF LEVEL
# The clock network is traced from each clock port through buffers, inverters and clock gates. A net
# whose loads are all register, latch or SRAM clock pins or clock gate inputs is a leaf; antenna diodes
# count as no load. Every other net of the network, one into a hardened block too, is above the leaf.
proc clock_load_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {$name eq "sg13g2_antennanp"} {
        return diode
    }
    if {[regexp {^sg13g2_s?lgcp_} $name] && $pin eq "CLK"} {
        return gate
    }
    if {($pin eq "CLK" && [regexp {^sg13g2_s?df} $name]) || ($pin in {GATE GATE_N} && [regexp {^sg13g2_dl} $name]) ||
        ($name in $::env(SRAM_MACROS) && [regexp {_CLK$} $pin])} {
        return sink
    }
    return tree
}

proc clock_nets_above_leaves {} {
    set pending {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
            lappend pending $net
        }
    }
    set seen [dict create]
    set above {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set kind [clock_load_kind $iterm]
            if {$kind in {diode sink}} {
                continue
            }
            if {$kind eq "tree"} {
                set leaf 0
            }
            if {[[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {!$leaf} {
            lappend above $net
        }
    }
    return $above
}

# CLOCK LAYERS
# Clock nets above the leaf level keep to Metal4 and Metal5 by a range of their own, which the detailed
# router holds to as well; set_routing_layers -clock steers only the global routes, and the detailed
# route of the slice still ran 1,891 lower-layer segments of 2 to 25 um on these nets. Ways into
# pins may leave the range.
source $::env(ROUTE_HOOKS)
set upper_clock_nets [clock_nets_above_leaves]
keep_net_layers [lmap net $upper_clock_nets {$net getName}] Metal4-Metal5
puts "Clock nets above the leaf level kept to Metal4 and Metal5: [llength $upper_clock_nets]"
