read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, SRAMs and pins, without the rails and top stripes of the supply grid, which would hide them
save_image -width 1200 -display_option {Layers/Metal1 false} -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} $::env(PICTURE_PNG)
