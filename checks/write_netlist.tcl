foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
