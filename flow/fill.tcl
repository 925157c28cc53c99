source flow/metal5_rule.tcl
read_db $::env(RESULTS)/16_reroute.odb
set ::clock_tree_built 1
source flow/route_settings.tcl

# FILLER CELLS
# Plain fill only: the kit's decap cells break its Metal1 spacing rule.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
connect_supplies
check_placement -verbose

write_db $::env(RESULTS)/14_fill.odb
write_def $::env(RESULTS)/14_fill.def
write_verilog -remove_cells $fillers $::env(RESULTS)/14_fill.v
