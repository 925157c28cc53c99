source /opt/signoff/sdc.tcl

# MODE
# The mode files set constraint_mode; the layout flow also sets scan_enable_free, and sdc_for_views
# when it writes timing views.
foreach {name value} {constraint_mode func scan_enable_free 0 sdc_for_views 0} {
    if {![info exists $name]} {
        set $name $value
    }
}
set core_period [dict get {func 8.695 shift 40.0} $constraint_mode]
set ring_period 40.0

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk ring_clk}]
}

# TEST CONTROLS
if {$constraint_mode eq "shift"} {
    # Scan shift: every scan flop takes its scan input and the reset synchronizers are bypassed
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$scan_enable_free} {
    # Functional use, but the layout flow keeps scan_en free so that shift paths get hold repair
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Functional use: no shift, reset synchronizers in the path
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# DESIGN RULES
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Timing views leave the clock ports undriven, since their driver would count in every arc of the view.
if {$sdc_for_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# PORT BUDGETS
# The interface budgets of the specification hold in func. Scan and test ports take the budget that
# the specification gives every other port, and in shift every port has 16 ns.
if {$constraint_mode eq "func"} {
    set ingress_budget 3.5
    set egress_budget 3.9
    set ack_budget 4.3
    set scan_budget 3.5
    set ring_budget 16.0
    set ring_scan_budget 3.5
} else {
    set ingress_budget 16.0
    set egress_budget 16.0
    set ack_budget 16.0
    set scan_budget 16.0
    set ring_budget 16.0
    set ring_scan_budget 16.0
}
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# CORE CLOCK: INGRESS FROM THE FEC DECODER
set ingress_inputs [get_ports {ingress_tdata[*] ingress_tvalid ingress_tlast ingress_tuser[*]}]
set_input_delay {*}$core_clock -max $ingress_budget $ingress_inputs
set_input_delay {*}$core_clock -min 0.0 $ingress_inputs
set_output_delay {*}$core_clock -max $ingress_budget [get_ports ingress_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports ingress_tready]

# CORE CLOCK: EGRESS TO THE HOST BRIDGE
set egress_outputs [get_ports {egress_tdata[*] egress_tkeep[*] egress_tvalid egress_tlast egress_tdest[*] egress_tuser[*]}]
set_output_delay {*}$core_clock -max $egress_budget $egress_outputs
set_output_delay {*}$core_clock -min 0.0 $egress_outputs
set_input_delay {*}$core_clock -max $egress_budget [get_ports egress_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports egress_tready]

# CORE CLOCK: SELECTIVE ACKS TO THE TRANSMIT MAC
set ack_outputs [get_ports {ack_data[*] ack_valid ack_first ack_last}]
set_output_delay {*}$core_clock -max $ack_budget $ack_outputs
set_output_delay {*}$core_clock -min 0.0 $ack_outputs
set_input_delay {*}$core_clock -max $ack_budget [get_ports ack_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports ack_ready]

# CORE CLOCK: SCAN
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

# RING CLOCK: REGISTER RING
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# RING CLOCK: SCAN
set_input_delay {*}$ring_clock -max $ring_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max $ring_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]

# RING CROSSINGS
set crossing_bound [expr {min($core_period, $ring_period)}]
set ring_to_core [get_cells {u_ring_node.request$* u_ring_node.request_write* u_ring_node.request_known* u_ring_node.request_tag* u_ring_node.request_address*}]
set core_to_ring [get_cells {u_ring_node.acknowledge$* u_ring_node.response_status* u_ring_node.stored_data*}]
set ring_reset_sync [get_cells {u_ring_node.u_core_reset_sync.stage*}]

# Four-phase handshake: the request reaches the core side through a two-flop synchronizer and its
# fields are held stable until the acknowledge comes back, so they only need to settle within a cycle.
set_max_delay -ignore_clock_latency $crossing_bound -from $ring_to_core -to [get_clocks clk]
# Same handshake, so no hold relation exists between the two clocks on these paths
set_false_path -hold -from $ring_to_core -to [get_clocks clk]

# Four-phase handshake: the acknowledge reaches the ring side through a two-flop synchronizer and the
# response is held stable while the acknowledge is high, so they only need to settle within a cycle.
set_max_delay -ignore_clock_latency $crossing_bound -from $core_to_ring -to [get_clocks ring_clk]
# Same handshake, so no hold relation exists between the two clocks on these paths
set_false_path -hold -from $core_to_ring -to [get_clocks ring_clk]

# The core reset asserts the ring side's view of it at once and is released through a two-flop synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $ring_reset_sync
# Same synchronizer, so no hold relation exists on the release
set_false_path -hold -from [get_clocks clk] -to $ring_reset_sync

if {$scan_enable_free} {
    # scan_en only changes between shift and capture, while both clocks are stopped, so the ring chain needs a bound alone
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports scan_en] -to [get_clocks ring_clk]
    # Same reason: no hold relation between scan_en and the ring clock
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# RESETS
set reset_inputs [get_ports {rst_n ring_rst_n}]

if {$constraint_mode eq "func"} {
    # Both resets come from outside, assert asynchronously and are released through two-flop
    # synchronizers, so they need a bound and no clock relation.
    set_max_delay -ignore_clock_latency $crossing_bound -from $reset_inputs
    # Same reason: the release is synchronized, so there is no hold check against either clock
    set_false_path -hold -from $reset_inputs
} else {
    # In shift, test_mode bypasses every reset synchronizer, so the pins would reach the registers'
    # asynchronous resets directly; the scan test protocol holds both resets inactive at 1 throughout.
    set_case_analysis 1 $reset_inputs
}
