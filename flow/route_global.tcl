source flow/metal5_rule.tcl
source flow/stage_checks.tcl
source flow/read_layout.tcl
read_layout $::env(RESULTS)/9_cts.def
set ::clock_tree_built 1
source flow/route_settings.tcl
source flow/route_layers.tcl
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# DIODES AT HARDENED BLOCKS
# A block's abstract carries no antenna areas, so a net that crosses its edge can break the rule in the
# GDS unseen. Each block input gets a diode beside its pin, and each gate that a block drives one beside
# its input.
proc add_diode {iterm x y} {
    set name "block_diode_[incr ::block_diodes]"
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
}

set block_diodes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $::env(SRAM_MACROS)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $iterm $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $load $x $y
                }
            }
        }
    }
}
if {$block_diodes} {
    puts "Diodes at hardened blocks: $block_diodes"
    connect_supplies
    detailed_placement
    check_placement -verbose
}

# GLOBAL ROUTE
set overflow [route_globally $::env(RESULTS)/10_groute.congestion.rpt]

# ANTENNAS
# Diodes for the nets that bridges on upper layers would not cure, with a fifth of each ratio kept in hand.
repair_antennas sg13g2_antennanp -ratio_margin 20
connect_supplies
set antenna_nets [check_antennas -report_file $::env(RESULTS)/10_groute.antenna.rpt]
puts "Antenna violations after repair on the global routes: $antenna_nets"

check_placement -verbose
write_guides $::env(RESULTS)/10_groute.guide
write_db $::env(RESULTS)/10_groute.odb
write_def $::env(RESULTS)/10_groute.def
if {$overflow ne ""} {
    error "global route overflows: $overflow"
}
