read_db $::env(RESULTS)/3_grid.odb
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "port scan_en has no net"
}

# MUX-D SWAP
# Each standard-cell flop (the SRAMs count as registers too) becomes its scan twin (sg13g2_dfrbp* to sg13g2_sdfrbp*) under the same name, with SCE on
# scan_en, and in the flop's placement group. Until the chains are stitched, each flop's scan input holds its own
# output.
set swapped 0
set missing {}
foreach register [all_registers -edge_triggered -cells] {
    set flop [$block findInst [get_full_name $register]]
    set master [$flop getMaster]
    if {[$master isBlock] || [$master findMTerm SCE] ne "NULL"} {
        continue
    }
    set twin_name [regsub {^sg13g2_d} [$master getName] sg13g2_sd]
    set twin [$db findMaster $twin_name]
    if {$twin_name eq [$master getName] || $twin eq "NULL"} {
        lappend missing "[$flop getName] ([$master getName])"
        continue
    }

    set name [$flop getName]
    set group [$flop getGroup]
    set connections {}
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    dict for {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    if {![dict exists $connections Q]} {
        set output [odb::dbNet_create $block ${name}_scan_hold]
        [$scan_flop findITerm Q] connect $output
        dict set connections Q $output
    }
    set hold_net [dict get $connections Q]
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect $hold_net
    incr swapped
}
if {[llength $missing]} {
    error "[llength $missing] flops have no scan twin: [lrange $missing 0 9]"
}
puts "Scan swap: $swapped flops"
global_connect

write_db $::env(RESULTS)/4_scan.odb
write_def $::env(RESULTS)/4_scan.def
