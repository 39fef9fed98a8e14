proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# DESIGN
set design_name pag
set netlist_file [setting_from_env FLOW_NETLIST build/synth/pag.v]
set sdc_file [setting_from_env FLOW_SDC build/synth/pag.sdc]
set flow_dir [setting_from_env FLOW_DIR build/flow]
set threads [setting_from_env FLOW_THREADS 8]

# TECHNOLOGY
# The generated set-up names the kit's views, layers and cells. The fast corner takes the slow corner's files
# with the other process tag. Scan flops stay usable, because the flow itself puts them in.
set tech_dir [setting_from_env FLOW_TECH_DIR build/tech]
source $tech_dir/tech.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $tech_tech_lef
set cell_lefs $tech_cell_lefs
set macro_lefs $tech_macro_lefs
set macro_libs $tech_macro_libs
set corner_libs [dict create slow $tech_slow_libs fast [lmap file $tech_slow_libs {string map {_SS_ _FF_} $file}]]
set site_name $tech_site
set dont_use [lsearch -all -inline -not -glob $tech_dont_use SDF*]
set signal_layers [join $tech_signal_layers -]
set clock_layers [join $tech_clock_layers -]
set tracks_file $tech_dir/tracks.tcl
set rc_file $tech_dir/layer_rc.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set fill_cells {}
foreach lef $tech_cell_lefs {
  regexp {_28_([A-Z]+)_1x} [file tail $lef] -> vt
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# FLOORPLAN
set utilization 0.62
set aspect_ratio 2.2
set core_margin 1.08                   ;# four rows
set die_size [setting_from_env FLOW_DIE_SIZE {331.992 152.010}]  ;# outline frozen at the RTL freeze (runs/r06); empty follows the netlist
set min_south_pin_pitch 0.2
set max_utilization 75.0
set max_region_utilization 80.0

# MACROS
set regfile_master fakeregfile_64x64
set peer_table_master fakeram7_128x64
set bank_count 8
set band_height 25.0                   ;# south band free of macros, from the core's bottom edge
set ring_strip_width 18.0              ;# ring node and registers west of bank 0
set three_stack {payload_0 payload_1 payload_2}
set two_stack {payload_3 bitmap}
set two_stack_west_banks {0 2 4 6}     ;# the others keep their two-stack on the east side
set peer_table_banks {3 4}             ;# two-stacks that the peer table sits under
set macro_spacing 0.1                   ;# least gap between neighbouring macros
set macro_row_halo {1.5 1.08}
set min_pin_channel 10.0               ;# free width in front of a macro's pin edge
set macro_obstruction_layers {M1 M2 M3 M4}

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.512 pitch 10.8 offset 2.0}
# M8 and M9 carry power alone, so their straps are as wide as the deck allows (2.0 um) with the wide-metal spacing
# (1.0 um) between them: each supply covers a third of both layers.
set m8_strap {width 1.92 spacing 1.08 pitch 6.0 offset 2.0}
set m9_strap {width 1.92 spacing 1.08 pitch 6.0 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.6 pitch 2.4 offset 0.6}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set tap_distance 25.0
set min_row_width 2.0

# PINS
set south_groups {sa_* eg_* sb_*}
set south_layers {M5 M7}
set port_field_order {valid ready sop eop addr hdr data be fence in out id en}
set west_layers {M4 M6}
set pin_depth 0.4
set pin_strap_clearance 0.1

# SCAN
set scan_swap_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set core_chains 16
set ring_chain 16
set core_clock_port clk
set ring_clock_port ring_clk
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stage_pattern {*sync_stage1*}
set scan_enable_fanout 32
set scan_enable_buffer BUFx4_ASAP7_75t_L

# PLACEMENT
set bank_seeds 1                        ;# bank registers seeded in their channels before the first spread
set place_density 0.66
set max_fanout 24

# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30                  ;# ps, the port registers' window
set macro_clock_pin_names {wclk rclk clk}
set macro_clock_climb 3                 ;# levels that a macro clock gate may climb above its feeding registers' branch
set sink_cluster_size 24
set macro_clock_early {slow 40 fast 20}
set macro_clock_tries 4                 ;# nearby tree cells that a pin still short of the target may try
set macro_clock_net_gates 4             ;# macro clock gates on one tree net, at most, for those tries
set macro_gate_delay {slow 52 fast 30}  ;# ps from a macro clock gate's input to its pin, ICGx4 beside the pin (r21a)
# Port groups whose branch heads (a clock gate, or else a leaf buffer) may take their clock from another tree cell: the
# side (input registers that capture, or output registers that launch) and the aim for the mean of a head's
# registers at the judging corner, in ps against the mean register arrival.
set port_branch_groups {
  sa_* {side capture target -12.0}
  sb_* {side capture target -12.0}
  eg_* {side launch target 8.0}
}
set port_branch_share 0.9              ;# least share of a head's registers that are port registers of the group
set port_branch_window 20.0            ;# ps from the mean, at most, for a moved head's registers at every corner; routing
                                       ;# moved the south band's registers 8 to 12 ps further out (r20, r21l), and the
                                       ;# budgets allow 30
set port_branch_corner slow
set port_register_window 28.0          ;# ps from the mean, at most, for a port register on the routed wires at every corner,
                                       ;# against the sign-off's 35.7 (5% of the period)
set port_register_aim_window 15.0      ;# ps from the mean, at most, for the registers of a leaf that takes a port register
set port_register_reach 80.0           ;# um from a port register, for leaves that may take its clock
set port_register_leaf_takes 4         ;# port registers that one leaf may take in a round
set port_register_rounds 3             ;# rounds of moves, each measured on the routed wires of the one before
set port_branch_tries 6                ;# places tried for each head, those predicted nearest the aim first
set port_branch_wire 20.0              ;# ps that the wire to a head may add to its place's predicted arrival
set port_branch_reach 100.0            ;# um from the head, for tree cells that may take its clock input
set port_branch_driver_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}  ;# sizes for a tree cell that drives nothing but one group's heads
set hold_buffer_pattern hold*               ;# names that hold repair gives its buffers
set hold_margin 3                       ;# ps on top of the constraints' own hold uncertainty: from the tree stage's estimates to
                                        ;# the global routes', hold slack moved by a median of -0.1 ps and a 10th percentile
                                        ;# of -3.0 ps on register paths (r20, runs/r21); the ECO stage mends the rest
set setup_margin 0
# Setup allowance for the clock tree's skew before it is built, on top of the constraints' uncertainty: about half the
# spread of register clock arrivals that the tree leaves at SS (425 to 484 ps by the timer in r17). At 20 ps the
# placement read 17.7 ps better than the sign-off in r18; a trial at 30 read 13.3 ps better (runs/r18).
set pre_tree_setup_allowance 30.0
set eco_setup_margin 5                  ;# ps in hand after routing: r09 and r10 ended within 2 ps of zero
set eco_hold_margin 8                   ;# ps; the flow's extraction read hold up to 6.1 ps better at FF than the sign-off's on
                                        ;# r21l (median 0.8 ps), and r17 +3.1 against -1.0 ps

# ROUTING
set layer_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set route_iterations 64
