# INPUTS
# CLASSES_STAGES lists the stage databases in flow order, the final one last. The stages that run in
# OpenROAD hand on DEF, which is read with the kit's views and the blocks' abstracts.
set stages $::env(CLASSES_STAGES)
if {![llength $stages]} {
    error "CLASSES_STAGES names no database"
}
foreach path [concat $::env(CLASSES_SYNTH) $stages] {
    if {![file isfile $path] || [file size $path] == 0} {
        error "$path is missing or empty"
    }
}

# SYNTHESIZED NAMES
# Every instance of the synthesized netlist, by its name without Verilog's escapes.
set synthesized [dict create]
set netlist [open $::env(CLASSES_SYNTH)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell name]
            && $cell ni {module input output inout wire assign}} {
        dict set synthesized [string map {\\ {}} $name] $cell
    }
}
close $netlist
if {![dict size $synthesized]} {
    error "$::env(CLASSES_SYNTH) holds no instance"
}

# CLASSES
# Each class as key, group and label, in the order of the table.
set classes {
    synthesized       function  {synthesized logic}
    flops             function  {flip-flops (scan flops from 4_scan on)}
    clock_gates       function  {clock gates}
    tie_synthesized   function  {tie cells of synthesis}
    lockup            scan      {scan lockup latches}
    tie_lockup        scan      {tie cells of the lockup latches}
    tree              clock     {tree buffers and inverters}
    tree_delay        clock     {tree delay buffers}
    tree_dummy        clock     {tree dummy loads}
    tree_split        clock     {split leaves and SRAM clock taps (tree stage)}
    tree_eco          clock     {leaf, clock pin and alignment cells (final ECO)}
    repair_placement  repair    {buffers of timing-driven global placement}
    repair_design     repair    {repair_design buffers of the repair stage}
    repair_timing     repair    {repair_timing setup buffers (tree stage on)}
    repair_slew       repair    {slew and load buffers (final ECO)}
    port_buffer       repair    {port buffers (final ECO)}
    port_delay        repair    {port buffers sized to delay cells (hold)}
    hold_func         hold      {hold cells, functional paths}
    hold_sram         hold      {hold cells, functional paths into SRAMs}
    hold_shift        hold      {hold cells, scan shift paths}
    hold_both         hold      {hold cells, paths of both modes}
    hold_enable       hold      {hold cells, scan enable}
    antenna_block     antenna   {antenna diodes at hardened blocks}
    antenna_router    antenna   {antenna diodes of the router's repair}
    antenna_pin       antenna   {antenna diodes beside the slice's input pins}
    tie_layout        tie       {tie cells, one per load}
    tie_group         tie       {tie cells of the repair stage, up to 8 pins each}
    other             other     {other (named list)}
}
set keys [lmap {key group label} $classes {set key}]

# The cells that no rule below places, each by name pattern with its reason. The list is empty while
# every cell of both levels has a class.
set other_cells {}

# REPAIR NAMES
# The resizer names its cells by the repair that made them. It rebuffers both in timing-driven global
# placement and in repair_timing on the tree, so a rebuffer belongs to the stage that first holds it:
# the placement stages, up to 8_place, run no repair_timing.
set last_placement_stage 8
set design_repair_names {^(fanout|max_cap|load_slew|max_length|wire)[0-9]+$}
set timing_repair_names {^(split|clone|gate_clone)[0-9]+$}

# CONNECTIVITY
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# buffers and delay cells keep a signal's sense; repair trees have inverters as well
proc in_tree {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# A hold cell serves the pins that its output reaches through buffers and delay cells: scan inputs,
# lockup latches and scan ports are shift paths, scan enable pins their own class, SRAM pins and all
# other pins and ports functional paths.
proc endpoint_kind {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
            return shift
        }
        return [expr {[[$inst getMaster] getName] in $::sram_masters ? "sram" : "func"}]
    }
    if {$pin in {SCD SI} || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
        return shift
    }
    if {$pin in {SCE SE}} {
        return enable
    }
    return func
}

proc hold_mode {inst} {
    set kinds {}
    set pending [list [output_net $inst]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend kinds [expr {[string match scan_out* [$bterm getName]] ? "shift" : "func"}]
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || [[$load getMaster] getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            if {[is_repeater $load]} {
                lappend pending [output_net $load]
            } else {
                lappend kinds [endpoint_kind $iterm]
            }
        }
    }
    set kinds [lsort -unique $kinds]
    if {![llength $kinds]} {
        return ""
    }
    if {$kinds eq "shift"} {
        return hold_shift
    }
    if {$kinds eq "enable"} {
        return hold_enable
    }
    if {"shift" in $kinds || "enable" in $kinds} {
        return hold_both
    }
    return [expr {"sram" in $kinds ? "hold_sram" : "hold_func"}]
}

proc drives_clock {inst} {
    set net [output_net $inst]
    return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# CLASS OF ONE CELL
# Names first where the flow gives them, checked against the master and the connectivity; "" where no
# rule applies.
proc cell_class {inst origin} {
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    set synthesized [dict exists $::synthesized $name]

    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        if {[regexp {^block_diode_[0-9]+$} $name]} {
            return antenna_block
        }
        if {[regexp {^pin_diode_} $name]} {
            return antenna_pin
        }
        return [expr {[regexp {^ANTENNA_[0-9]+$} $name] ? "antenna_router" : ""}]
    }
    if {[regexp {^sg13g2_tie(hi|lo)$} $master]} {
        if {$synthesized} {
            return tie_synthesized
        }
        if {[regexp {^scan_lockup_.*_tie$} $name]} {
            return tie_lockup
        }
        if {[regexp {^constant_[01]_[0-9]+$} $name]} {
            return tie_group
        }
        set net [output_net $inst]
        return [expr {$net ne "NULL" && [llength [$net getITerms]] == 2 ? "tie_layout" : ""}]
    }
    if {$synthesized} {
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" && [regexp {^sg13g2_s?df} $master]} {
            return flops
        }
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            return clock_gates
        }
        return synthesized
    }
    if {[regexp {^scan_lockup_} $name]} {
        return [expr {[regexp {^sg13g2_dl} $master] ? "lockup" : ""}]
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        if {[regexp {^hold[0-9]+$} $name]} {
            return [hold_mode $inst]
        }
        if {[regexp {^port_buffer_} $name]} {
            return [expr {[string match sg13g2_dlygate* $master] ? "port_delay" : "port_buffer"}]
        }
        if {[regexp {^slew_buffer_} $name]} {
            return repair_slew
        }
        if {[regexp {^rebuffer[0-9]+$} $name]} {
            return [expr {$origin <= $::last_placement_stage ? "repair_placement" : "repair_timing"}]
        }
        if {[regexp $::design_repair_names $name]} {
            return repair_design
        }
        if {[regexp $::timing_repair_names $name]} {
            return repair_timing
        }
        if {[regexp {^clkload[0-9]+$} $name]} {
            return [expr {[output_net $inst] eq "NULL" ? "tree_dummy" : ""}]
        }
        if {[regexp {^delaybuf_[0-9]+_|^port_delay_[0-9]+$|^u_slice[0-9]+_clock_delay_[0-9]+$} $name]} {
            return [expr {[drives_clock $inst] ? "tree_delay" : ""}]
        }
        if {[regexp {^clkbuf_} $name]} {
            return [expr {[drives_clock $inst] ? "tree" : ""}]
        }
        if {[regexp {_split_[0-9]+$|^sram_clock_tap_|^u_slice[0-9]+_clock_buffer$} $name]} {
            return [expr {[drives_clock $inst] ? "tree_split" : ""}]
        }
        if {[regexp {^(clock_leaf|clock_pin_buffer)_} $name]} {
            return [expr {[drives_clock $inst] ? "tree_eco" : ""}]
        }
    }
    foreach {pattern reason} $::other_cells {
        if {[regexp $pattern $name]} {
            return other
        }
    }
    return ""
}

# STAGES
# Fill and decap cells (the LEF's spacers), tap cells, SRAMs and hardened blocks are not counted, as
# in sign-off's placed cells. A cell that no rule places stops the script.
set first_stage [dict create]
set stage_names {}
foreach path $stages {
    set stage [file rootname [file tail $path]]
    set number [expr {[regexp {^([0-9]+)_} $stage -> number] ? $number : 0}]
    ord::clear
    if {[file extension $path] eq ".def"} {
        foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) \
                [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
            read_lef $lef
        }
        read_def $path
    } else {
        read_db $path
    }
    set block [ord::get_db_block]
    set sram_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock] && [$master findMTerm scan_in\[0\]] eq "NULL"} {
                lappend sram_masters [$master getName]
            }
        }
    }

    lappend stage_names $stage
    foreach key [concat $keys blocks spacers] {
        set class_count($stage,$key) 0
    }
    set undecided {}
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {![dict exists $first_stage $name]} {
            dict set first_stage $name $number
        }
        set type [[$inst getMaster] getType]
        if {[[$inst getMaster] isBlock]} {
            incr class_count($stage,blocks)
            continue
        }
        if {$type in {CORE_SPACER CORE_WELLTAP}} {
            incr class_count($stage,spacers)
            continue
        }
        set class [cell_class $inst [dict get $first_stage $name]]
        if {$class eq ""} {
            lappend undecided "$name ([[$inst getMaster] getName])"
            continue
        }
        incr class_count($stage,$class)
        if {$path eq [lindex $stages end]} {
            incr master_counts($class,[[$inst getMaster] getName])
            set final_class($name) $class
        }
    }
    if {[llength $undecided]} {
        error "$path: [llength $undecided] of its cells fit no class: [join [lrange $undecided 0 9] {, }]"
    }
    set class_count($stage,placed) [tcl::mathop::+ {*}[lmap key $keys {set class_count($stage,$key)}]]
    puts [format "%s: %d placed cells, %d fill and decap cells, %d macros and blocks" $stage $class_count($stage,placed) \
        $class_count($stage,spacers) $class_count($stage,blocks)]
}
set final [file rootname [file tail [lindex $stages end]]]

# SCAN LINKS OF THE FINAL DATABASE
# Each scan input is traced back through buffers and delay cells to the flop that launches it. Links
# between two flops of one clock leaf net see only that leaf's skew.
set links [dict create]
foreach kind {same_leaf other_leaf from_outside} {
    dict set links $kind [list 0 0 0 0.0]
}
set scan_leaves [dict create]
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
        continue
    }
    dict set scan_leaves [[$inst findITerm CLK] getNet] 1
    set net [$scan_input getNet]
    set hold_cells 0
    set launch NULL
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_repeater $driver]} {
            set launch $driver
            break
        }
        if {[regexp {^hold[0-9]+$} [plain_name $driver]]} {
            incr hold_cells
        }
        set net [input_net $driver]
        if {$net eq "NULL"} {
            break
        }
    }
    set kind from_outside
    if {$launch ne "NULL" && [$launch findITerm SCD] ne "NULL"} {
        set same [expr {[[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
        set kind [expr {$same ? "same_leaf" : "other_leaf"}]
    }
    lassign [dict get $links $kind] links_count with_hold cells distance
    if {$launch ne "NULL"} {
        lassign [$launch getLocation] launch_x launch_y
        lassign [$inst getLocation] x y
        set distance [expr {$distance + [ord::dbu_to_microns [expr {abs($x - $launch_x) + abs($y - $launch_y)}]]}]
    }
    dict set links $kind [list [incr links_count] [expr {$with_hold + ($hold_cells > 0)}] [incr cells $hold_cells] $distance]
}

# REPAIR TREES OF THE FINAL DATABASE
# Each repair buffer is followed up through buffers, inverters and delay cells to the source of its
# net, and the tree below that source down to its loads. The Liberty's fanout limit of 8 lets each
# driver of the tree take 8 loads, which gives the least number of buffers that the tree needs.
set fanout_limit 8
set repair_classes {repair_placement repair_design repair_timing repair_slew}

proc tree_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list $net port]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [input_net $driver] eq "NULL" || ![in_tree $driver]} {
            break
        }
        set net [input_net $driver]
    }
    if {$driver eq "NULL"} {
        return [list $net undriven]
    }
    set master [$driver getMaster]
    if {[$master isBlock]} {
        return [list $net [expr {[$master getName] in $::sram_masters ? "SRAM outputs" : "hardened block outputs"}]]
    }
    if {[regexp {^sg13g2_tie} [$master getName]]} {
        return [list $net constant]
    }
    if {[$driver findITerm CLK] ne "NULL" && [$driver findITerm Q] ne "NULL"} {
        return [list $net "flip-flop outputs"]
    }
    return [list $net logic]
}

proc least_buffers {loads} {
    set buffers 0
    while {$loads > $::fanout_limit} {
        set loads [expr {($loads + $::fanout_limit - 1) / $::fanout_limit}]
        incr buffers $loads
    }
    return $buffers
}

set sources [dict create]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[info exists final_class($name)] && $final_class($name) in $repair_classes} {
        lassign [tree_source [input_net $inst]] net source
        dict set sources $net $source
    }
}
set trees [dict create]
dict for {net source} $sources {
    set loads 0
    set repair 0
    set pins [dict create]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending next]
        foreach bterm [$next getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        foreach iterm [$next getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || [[$load getMaster] getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            if {[in_tree $load] && [output_net $load] ne "NULL"} {
                set name [plain_name $load]
                if {[info exists final_class($name)] && $final_class($name) in $repair_classes} {
                    incr repair
                }
                lappend pending [output_net $load]
            } else {
                incr loads
                dict incr pins [[$iterm getMTerm] getName]
            }
        }
    }
    # trees that end mostly on reset or scan enable pins are named by those pins
    set kind $source
    if {$source ne "constant"} {
        foreach {pin label} {RESET_B {reset pins} SCE {scan enable pins}} {
            if {[dict exists $pins $pin] && 2 * [dict get $pins $pin] > $loads} {
                set kind $label
            }
        }
    }
    if {![dict exists $trees $kind]} {
        dict set trees $kind [list 0 0 0 0]
    }
    lassign [dict get $trees $kind] count all_loads all_repair least
    dict set trees $kind [list [incr count] [incr all_loads $loads] [incr all_repair $repair] [incr least [least_buffers $loads]]]
}

# TIE CELLS OF THE FINAL DATABASE
# A constant can serve up to 8 pins from one tie cell.
set tie_loads [dict create L_HI 0 L_LO 0]
set tie_cells 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
        continue
    }
    incr tie_cells
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pending [list [$iterm getNet]]
            while {[llength $pending]} {
                set pending [lassign $pending next]
                foreach load [$next getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    if {[in_tree [$load getInst]] && [output_net [$load getInst]] ne "NULL"} {
                        lappend pending [output_net [$load getInst]]
                    } else {
                        dict incr tie_loads [[$iterm getMTerm] getName]
                    }
                }
            }
        }
    }
}

# REPORT
set report [open $::env(CLASSES_REPORT) w]
puts $report "Cell classes of [$block getName]: instance names of $::env(CLASSES_SYNTH); the final database is $final."
puts $report "Placed cells count all but fill and decap cells, tap cells, SRAMs and hardened blocks.\n"
set width [expr {max(12, [tcl::mathfunc::max {*}[lmap name $stage_names {string length $name}]] + 1)}]
set header [format "%-10s %-50s" group class]
foreach stage $stage_names {
    append header [format "%${width}s" $stage]
}
puts $report $header
foreach {key group label} $classes {
    set line [format "%-10s %-50s" $group $label]
    foreach stage $stage_names {
        append line [format "%${width}d" $class_count($stage,$key)]
    }
    puts $report $line
}
foreach {key label} {placed {placed cells} spacers {fill and decap cells, not counted} blocks {SRAMs and hardened blocks, not counted}} {
    set line [format "%-10s %-50s" total $label]
    foreach stage $stage_names {
        append line [format "%${width}d" $class_count($stage,$key)]
    }
    puts $report $line
}
puts $report "\nSynthesized netlist: [dict size $synthesized] instances."

puts $report "\nMasters of each class in $final:"
foreach {key group label} $classes {
    set entries [lmap entry [lsort [array names master_counts $key,*]] {
        format "%s %d" [lindex [split $entry ,] 1] $master_counts($entry)
    }]
    if {[llength $entries]} {
        puts $report [format "  %-50s %s" $label [join $entries {, }]]
    }
}

puts $report "\nScan links of $final, traced from each scan input back through buffers and delay cells, over\
    [dict size $scan_leaves] clock leaf nets of scan flops:"
puts $report [format "  %-44s %8s %18s %12s %18s" link count {with hold cells} {hold cells} {mean distance um}]
foreach {kind label} {same_leaf {flop to flop on one clock leaf net} other_leaf {flop to flop across leaf nets} from_outside {from a port, latch or block}} {
    lassign [dict get $links $kind] links_count with_hold cells distance
    puts $report [format "  %-44s %8d %18d %12d %18.1f" $label $links_count $with_hold $cells \
        [expr {$links_count ? $distance / $links_count : 0}]]
}

puts $report "\nRepair buffers of $final by the tree they stand in, with the least buffers that the fanout limit of $fanout_limit asks:"
puts $report [format "  %-30s %8s %8s %16s %18s" tree trees loads {repair buffers} {least for fanout}]
foreach kind [lsort [dict keys $trees]] {
    lassign [dict get $trees $kind] count loads repair least
    puts $report [format "  %-30s %8d %8d %16d %18d" $kind $count $loads $repair $least]
}

puts $report "\nTie cells of $final: $tie_cells, serving [dict get $tie_loads L_HI] pins high and [dict get $tie_loads L_LO] low\
    (through buffers where repair put any), which [expr {([dict get $tie_loads L_HI] + $fanout_limit - 1) / $fanout_limit}] and\
    [expr {([dict get $tie_loads L_LO] + $fanout_limit - 1) / $fanout_limit}] tie cells of $fanout_limit pins each would serve."
close $report
