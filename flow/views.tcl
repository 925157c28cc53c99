read_db $::env(RESULTS)/$::env(FINAL_STAGE).odb

# ABSTRACT
# Every layer in use closed over the whole outline, so that the level above reaches the block only at
# its pins. Where the supply pins are TopMetal1 stripes (the slice), that layer stays open for the
# grid above, which lands on them; the top's supply pins are on TopMetal2, and it keeps every layer.
if {$::env(CORNER) eq "slow"} {
    set lef_file $::env(RESULTS)/$::env(LEVEL).lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    set channel [open $lef_file]
    set text [read $channel]
    close $channel
    if {![regexp {PIN VDD\n.*?LAYER (\S+) ;} $text -> supply_layer]} {
        error "no VDD pin in $lef_file"
    }
    if {$supply_layer eq "TopMetal1"} {
        set count [regsub {\n *LAYER TopMetal1 ;\n *RECT [^;]*;(?=\n *(LAYER|END))} $text {} text]
        if {$count != 1} {
            error "expected one TopMetal1 obstruction in $lef_file, found $count"
        }
    }

    # The top's abstract goes to the chip, whose routing takes the reserved Metal5 tracks across the block,
    # so its Metal5 obstruction becomes one rectangle between each two tracks, clear of each track by the
    # rule's keep-out. The slice's abstract keeps Metal5 closed, since the top reserves the tracks itself.
    if {[info exists ::env(ABSTRACT_OPEN_TRACKS)] && $::env(ABSTRACT_OPEN_TRACKS)} {
        source flow/metal5_rule.tcl
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set metal5 [[$block getTech] findLayer Metal5]
        set keep_out [expr {[$metal5 getWidth] / 2 + [$metal5 getSpacing]}]
        set period [to_dbu $reserved_period]

        # The rectangles are wide metal to the chip's router, which would then keep 0.24 um from a wire
        # along them and lose the tracks. The block's own metal at the keep-out edge is minimum-width
        # wire or landings shorter than 1 um, which need only the minimum spacing, so the rectangles
        # carry the minimum width as their design-rule width.
        set rectangles [format "    LAYER Metal5 DESIGNRULEWIDTH %.3f ;\n" [to_microns [$metal5 getWidth]]]
        set bands 0
        for {set track [expr {([$die yMin] / $period) * $period}]} {$track < [$die yMax]} {incr track $period} {
            set low [expr {max([$die yMin], $track + $keep_out)}]
            set high [expr {min([$die yMax], $track + $period - $keep_out)}]
            if {$high > $low} {
                append rectangles [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [to_microns [$die xMin]] [to_microns $low] \
                    [to_microns [$die xMax]] [to_microns $high]]
                incr bands
            }
        }
        set count [regsub {\n *LAYER Metal5 ;\n *RECT [^;]*;\n} $text "\n$rectangles" text]
        if {$count != 1} {
            error "expected one Metal5 obstruction in $lef_file, found $count"
        }
        puts "Metal5 obstruction: $bands rectangles between reserved tracks, [format %.2f [to_microns $keep_out]] um clear of each"
    }

    # Each input's gate area is given on its pin's own layer. The abstract writer gives it on the layer
    # at which the block's own wire reaches the gate (Metal5 for half the slice's inputs), and the
    # router's antenna check at the top then counts the top's Metal3 and Metal4 on such a pin against
    # no gate, where sign-off counts them against the gate: it found one net into a slice at 221.93
    # against 200 that the top's flow had passed (runs/21). On the pin's layer the top's check and
    # repair see what sign-off sees.
    set lines {}
    set pin_lines {}
    set moved 0
    foreach line [split $text \n] {
        if {[regexp {^  PIN (\S+)$} $line]} {
            set pin_lines [list $line]
            continue
        }
        if {[llength $pin_lines]} {
            lappend pin_lines $line
            if {[regexp {^  END } $line]} {
                set pin_text [join $pin_lines \n]
                if {[regexp {\n *PORT\n *LAYER (\S+) ;} $pin_text -> pin_layer]} {
                    incr moved [regsub -all {(ANTENNAGATEAREA [0-9.]+) LAYER \S+ ;} $pin_text "\\1 LAYER $pin_layer ;" pin_text]
                }
                lappend lines $pin_text
                set pin_lines {}
            }
            continue
        }
        lappend lines $line
    }
    if {[llength $pin_lines]} {
        error "a PIN block of $lef_file has no END"
    }
    set text [join $lines \n]
    puts "Gate areas given on their pins' layers: $moved"

    set channel [open $lef_file w]
    puts -nonewline $channel $text
    close $channel
}

# TIMING VIEW
# One corner a session, so that no other corner's delays leak into the view. The constraints are the
# functional ones with the clock ports undriven, and the wires are the routed level's, extracted for
# this corner.
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
# Propagated clocks, so that the view carries the tree's insertion delay into its clock-to-output
# arcs and its clock tree paths, which the top's tree balances against.
set ::clock_tree_built 1
read_sdc $::env(RESULTS)/views.sdc
read_spef $::env(RESULTS)/$::env(FINAL_STAGE)_$::env(CORNER).spef
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) $::env(RESULTS)/$::env(LEVEL)_$::env(CORNER).lib

# PORT REGISTER LATENCY
# The mean clock arrival at the core-clock registers next to the data ports, for the top's tree to meet.
# The top drives the clock pin from a buf_8 beside it, whose edge the latency includes: from an ideal
# edge it read 0.1 ns short of flat timing on the first gated layouts.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set port_clock_pins [dict create]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[regexp {^(ring_|rst_n|scan_|test_mode)} [get_full_name $port]]} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -flat -only_cells]
    } else {
        set cells [get_fanin -to $port -startpoints_only -flat -only_cells]
    }
    foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects $cell] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
                dict set port_clock_pins [get_full_name $pin] [get_property $pin arrival_max_rise]
            }
        }
    }
}
if {![dict size $port_clock_pins]} {
    error "no register found at the data ports"
}
set arrivals [dict values $port_clock_pins]
set channel [open $::env(RESULTS)/$::env(LEVEL)_$::env(CORNER).latency w]
puts $channel [format "port_register_latency %.4f ns over %d clock pins, from %.4f to %.4f" \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $channel
