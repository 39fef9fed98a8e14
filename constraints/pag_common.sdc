# MODE
if {![info exists pag_mode]} {
  set pag_mode func
}

source /opt/signoff/sdc.tcl

# CLOCKS
if {$pag_mode eq "shift"} {
  set core_period 10000.0
  set ring_period 10000.0
} else {
  set core_period 714.0
  set ring_period 4000.0
}

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 20.0 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk ring_clk}]

# Before the clock tree is built, the layout flow may add an allowance for the tree's skew (pre_tree_setup_allowance,
# in ps), so that placement timing is not more hopeful than the routed design's. Synthesis and sign-off set none.
if {[info exists ::pre_tree_setup_allowance] && [info exists ::clock_tree_built] && !$::clock_tree_built} {
  set_clock_uncertainty -setup [expr {20.0 + $::pre_tree_setup_allowance}] [get_clocks {clk ring_clk}]
}

# SCAN ENABLE
if {$pag_mode eq "shift"} {
  # Shift mode holds every scan flop and clock gate in shift, as the tester does.
  set_case_analysis 1 [get_ports scan_en]
} elseif {![info exists pag_scan_en_free]} {
  # Functional mode holds scan_en low, as the chip does outside test.
  set_case_analysis 0 [get_ports scan_en]
}

# SCAN MODE
if {$pag_mode eq "shift"} {
  # A scan test holds scan_mode high from its first shift to its last capture.
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Functional mode holds scan_mode low, which passes every scan-mode test point.
  set_case_analysis 0 [get_ports scan_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64}]

# PORT GROUPS
set store_inputs [get_ports -filter "direction == input" {sa_* sb_*}]
set store_outputs [get_ports {sa_ready sb_ready}]
set egress_inputs [get_ports eg_ready]
set egress_outputs [get_ports -filter "direction == output" eg_*]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set ring_scan_inputs [get_ports {scan_in[16]}]
set ring_scan_outputs [get_ports {scan_out[16]}]

# CLOCK clk: STORE PORTS AND EGRESS
set core_clock [at_mean_arrival clk]
if {$pag_mode eq "shift"} {
  set store_budget 3000.0
  set egress_budget 3000.0
} else {
  set store_budget 285.0
  set egress_budget 320.0
}

set_input_delay {*}$core_clock -max $store_budget $store_inputs
set_input_delay {*}$core_clock -min 0.0 $store_inputs
set_output_delay {*}$core_clock -max $store_budget $store_outputs
set_output_delay {*}$core_clock -min 0.0 $store_outputs

set_input_delay {*}$core_clock -max $egress_budget $egress_inputs
set_input_delay {*}$core_clock -min 0.0 $egress_inputs
set_output_delay {*}$core_clock -max $egress_budget $egress_outputs
set_output_delay {*}$core_clock -min 0.0 $egress_outputs

# CLOCK ring_clk: REGISTER RING
set ring_clock [at_mean_arrival ring_clk]
if {$pag_mode eq "shift"} {
  set ring_budget 3000.0
} else {
  set ring_budget 2000.0
}

set_input_delay {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# SCAN PORTS
if {$pag_mode eq "shift"} {
  set_input_delay {*}$core_clock -max 3000.0 $core_scan_inputs
  set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
  set_output_delay {*}$core_clock -max 3000.0 $core_scan_outputs
  set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
  set_input_delay {*}$ring_clock -max 3000.0 $ring_scan_inputs
  set_input_delay {*}$ring_clock -min 0.0 $ring_scan_inputs
  set_output_delay {*}$ring_clock -max 3000.0 $ring_scan_outputs
  set_output_delay {*}$ring_clock -min 0.0 $ring_scan_outputs
} else {
  # Functional mode does not use the scan ports, so they get a nominal budget of 100 ps, which keeps them constrained,
  # and a minimum of zero, which lets hold repair see the early arrival that shift mode also has at each chain's first
  # and last flop.
  set_input_delay {*}$core_clock -max 100.0 $core_scan_inputs
  set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
  set_output_delay {*}$core_clock -max 100.0 $core_scan_outputs
  set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
  set_input_delay {*}$ring_clock -max 100.0 $ring_scan_inputs
  set_input_delay {*}$ring_clock -min 0.0 $ring_scan_inputs
  set_output_delay {*}$ring_clock -max 100.0 $ring_scan_outputs
  set_output_delay {*}$ring_clock -min 0.0 $ring_scan_outputs
}

# RESET PINS
# rst_n is asynchronous to clk and reaches only the first stage of its reset synchronizer.
set_max_delay 700.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells {u_core_reset_sync.u_sync.sync_stage1*}]
# The synchronizer takes any arrival, so the reset pin has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous to both clocks and reaches only the first stages of its two reset synchronizers.
set_max_delay 700.0 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells {u_ring_reset_sync.u_sync.sync_stage1* u_ring_reset_core_sync.u_sync.sync_stage1*}]
# The synchronizers take any arrival, so the reset pin has no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]

# RING CROSSING: ring_clk TO clk
set ring_request [get_cells {u_ring.u_node.request$*}]
set ring_request_bundle [get_cells {u_ring.u_node.request_write* u_ring.u_node.request_address* u_ring.u_node.request_data*}]
set core_request_sync [get_cells {u_ring.u_request_sync.sync_stage1*}]
set core_request_capture [get_cells {u_ring.u_responder.access_write* u_ring.u_responder.access_address* u_ring.u_responder.access_data*}]
# The request level enters clk through a two-flop synchronizer; the bound keeps its skew to the bundle below.
set_max_delay 700.0 -ignore_clock_latency -from $ring_request -to $core_request_sync
# The synchronizer takes any arrival, so the level has no hold requirement across the clocks.
set_false_path -hold -from $ring_request -to $core_request_sync
# The request bundle holds still from the request until the acknowledge, and is captured only after the synchronized request.
set_max_delay 700.0 -ignore_clock_latency -from $ring_request_bundle -to $core_request_capture
# The capture happens at least two clk cycles after the bundle settled, so there is no hold requirement.
set_false_path -hold -from $ring_request_bundle -to $core_request_capture

# RING CROSSING: clk TO ring_clk
set core_acknowledge [get_cells {u_ring.u_responder.acknowledge$*}]
set core_reply_bundle [get_cells {u_ring.u_responder.reply_status* u_ring.u_responder.reply_data*}]
set ring_acknowledge_sync [get_cells {u_ring.u_acknowledge_sync.sync_stage1*}]
set ring_reply_capture [get_cells {u_ring.u_node.held_status* u_ring.u_node.held_data*}]
# The acknowledge level enters ring_clk through a two-flop synchronizer; the bound keeps its skew to the reply bundle.
set_max_delay 700.0 -ignore_clock_latency -from $core_acknowledge -to $ring_acknowledge_sync
# The synchronizer takes any arrival, so the level has no hold requirement across the clocks.
set_false_path -hold -from $core_acknowledge -to $ring_acknowledge_sync
# The reply bundle is loaded before the acknowledge rises and is captured only after the synchronized acknowledge.
set_max_delay 700.0 -ignore_clock_latency -from $core_reply_bundle -to $ring_reply_capture
# The capture happens at least two ring_clk cycles after the bundle settled, so there is no hold requirement.
set_false_path -hold -from $core_reply_bundle -to $ring_reply_capture
