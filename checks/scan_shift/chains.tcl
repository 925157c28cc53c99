foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
set level $::env(SCAN_LEVEL)
read_verilog $::env(SCAN_NETLIST)
link_design $level
set block [ord::get_db_block]
set chain_count 9
set ring_chain 8

# CHAIN LENGTHS OF THE BLOCKS
# A block's own trace gives the flops that each of its chains adds at this level.
set block_lengths [dict create]
if {$::env(SCAN_BLOCK_CHAINS) ne ""} {
    set file [open $::env(SCAN_BLOCK_CHAINS)]
    while {[gets $file line] >= 0} {
        if {![regexp {^chain (\d+) length (\d+) inverted (\d)$} $line -> chain length inverted]} {
            error "$::env(SCAN_BLOCK_CHAINS): unparsed line: $line"
        }
        dict set block_lengths $chain [list $length $inverted]
    }
    close $file
    if {[dict size $block_lengths] != $chain_count} {
        error "$::env(SCAN_BLOCK_CHAINS) gives [dict size $block_lengths] chains, not $chain_count"
    }
}

# CHAIN LOADS OF A NET
# Scan inputs of flops, lockup latches, block scan inputs and scan output ports, seen through buffers
# and inverters. Functional loads of the same net are left aside.
proc chain_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
                lappend found [list port $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock] && [string match {scan_in*} $pin]} {
                lappend found [list block $iterm $inverted]
            } elseif {$pin eq "SCD"} {
                lappend found [list flop $iterm $inverted]
            } elseif {[string match sg13g2_dllrq_* $master] && $pin eq "D"} {
                lappend found [list latch $iterm $inverted]
            } elseif {[regexp {^sg13g2_(buf|dlygate4sd\d)_} $master]} {
                lappend pending [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

# TRACE
# Each chain from its scan_in port to its scan_out port. At the top a chain enters each slice by the
# slice's scan_in of the same index, through a lockup latch after the partition it leaves, and goes on
# from the slice's scan_out.
set output [open $::env(SCAN_CHAINS) w]
set faults 0
set chain_blocks [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set latches 0
    set inverted 0
    set length 0
    set blocks {}
    set latched 0
    set fault ""
    set visited [dict create]
    while {$fault eq ""} {
        if {$net eq "NULL"} {
            set fault "stops at an unconnected pin"
            break
        }
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            set fault "has [llength $loads] chain loads on net [$net getName]"
            break
        }
        lassign [lindex $loads 0] kind object parity
        set inverted [expr {$inverted ^ $parity}]
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                set fault "ends at port [$object getName]"
            }
            break
        }
        set inst [$object getInst]
        if {[dict exists $visited [$inst getName]]} {
            set fault "loops at [$inst getName]"
            break
        }
        dict set visited [$inst getName] 1
        switch $kind {
            flop {
                incr flops
                set latched 0
                set net [[$inst findITerm Q] getNet]
            }
            latch {
                incr latches
                set latched 1
                set net [[$inst findITerm Q] getNet]
            }
            block {
                if {[[$object getMTerm] getName] ne "scan_in\[$chain\]"} {
                    set fault "enters [$inst getName] at [[$object getMTerm] getName]"
                    break
                }
                if {![dict exists $block_lengths $chain]} {
                    set fault "enters block [$inst getName], whose chains are not given"
                    break
                }
                if {!$latched} {
                    set fault "enters [$inst getName] from [expr {[llength $blocks] ? [lindex $blocks end] : "the top's flops"}] without a lockup latch"
                    break
                }
                set latched 0
                lassign [dict get $block_lengths $chain] block_length block_inverted
                incr length $block_length
                set inverted [expr {$inverted ^ $block_inverted}]
                lappend blocks [$inst getName]
                set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
            }
        }
    }
    incr length $flops
    if {$fault ne ""} {
        incr faults
        puts "Chain $chain $fault"
        continue
    }
    puts [format "Chain %d: %d flops and %d lockup latches at this level%s, %d cycles from scan_in to scan_out%s" \
        $chain $flops $latches [expr {[llength $blocks] ? ", through [join $blocks {, }]" : ""}] $length \
        [expr {$inverted ? ", inverted" : ""}]]
    puts $output "chain $chain length $length inverted $inverted"
    dict set chain_blocks $chain $blocks
}
close $output

# BLOCK ORDER
# At the top every chain runs through the slices in the order of their names.
if {[dict size $block_lengths]} {
    set expected [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL" ? [$inst getName] : [continue]}
    }]]
    dict for {chain blocks} $chain_blocks {
        if {$blocks ne $expected} {
            incr faults
            puts "Chain $chain runs through {$blocks}, not {$expected}"
        }
    }
}
if {$faults} {
    error "$faults of $chain_count scan chains could not be traced"
}

# TESTBENCH PORTS
# The design's instance for the shift testbench: clocks, resets, scan and test controls driven, other
# inputs held at 0, outputs open.
set ports [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    regexp {^([^\[]+)} [$bterm getName] -> base
    dict set ports $base [$bterm getIoType]
}
set driven {clk clk ring_clk ring_clk rst_n rst_n ring_rst_n ring_rst_n scan_en scan_en test_mode test_mode scan_in scan_in scan_out scan_out}
set connections {}
dict for {port direction} $ports {
    if {[dict exists $driven $port]} {
        lappend connections "    .$port\([dict get $driven $port]\)"
    } elseif {$direction eq "INPUT"} {
        lappend connections "    .$port\('0\)"
    } else {
        lappend connections "    .$port\(\)"
    }
}
foreach port [dict keys $driven] {
    if {![dict exists $ports $port]} {
        error "$level has no port $port"
    }
}
set file [open $::env(SCAN_INSTANCE) w]
puts $file "$level dut (\n[join $connections ",\n"]\n);"
close $file
