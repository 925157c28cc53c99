# WIRE RESISTANCE AND CAPACITANCE
# Per micron of a minimum-width wire, from the technology LEF's sheet resistance, area and edge
# capacitance, in the Liberty units (kohm, pF). The LEF leaves out the coupling to neighbouring wires: a
# trial route of the placed slice, extracted with the kit's rules, gave 1.57e-4 pF/um over 1.16 m of
# wire, 1.7 times the LEF's figure, so the capacitance is scaled by that.
set coupling_factor 1.7
set tech [[ord::get_db] getTech]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set layer [$tech findLayer $name]
    set width [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
    set resistance [expr {[$layer getResistance] / $width / 1000.0}]
    set capacitance [expr {$coupling_factor * ([$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance])}]
    set_layer_rc -layer $name -resistance $resistance -capacitance $capacitance
}
foreach name {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    set_layer_rc -via $name -resistance [expr {[[$tech findLayer $name] getResistance] / 1000.0}]
}

# signals mostly on Metal2 and Metal3, clock trunks on Metal4 and Metal5
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
