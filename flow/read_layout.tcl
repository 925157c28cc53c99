# LAYOUT FROM DEF
# Stages that run in the other tool pass the layout on as DEF, read here with the kit's views and,
# at the top, the slice's abstract.
proc read_layout {def} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]
    foreach lef [concat $::env(ADDITIONAL_LEFS) $block_lefs] {
        read_lef $lef
    }
    read_def $def
}
