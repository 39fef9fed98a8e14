set options [dict merge {banks 8 threads 4 effort medium} $argv]
set out [dict get $options out]
set tech [dict get $options tech]
set rtl [dict get $options rtl]
set sdc [dict get $options sdc]
file mkdir $out

# LIBRARIES
source $tech/tech.tcl
read_liberty {*}$tech_slow_libs
# The macros come last, because the first library sets the units (ps, fF).
read_liberty {*}$tech_macro_libs
set_dont_use $tech_dont_use
read_lef $tech_tech_lef {*}$tech_cell_lefs {*}$tech_macro_lefs
flow_source $tech/layer_rc.tcl

# DESIGN
# The behavioural macro models in rtl/models stay out: the macros are black boxes from Liberty.
set sources [list $rtl/pag_pkg.sv]
foreach source [lsort [glob $rtl/*.sv]] {
  if {$source ni $sources} {
    lappend sources $source
  }
}
read_rtl -top pag -parameter NUM_BANKS=[dict get $options banks] {*}$sources

# REGISTERS
# Registers keep their names, polarity and count, so that equivalence and the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}
set_thread_count [dict get $options threads]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc
# Ideal clocks: port budgets count from the mean register arrival once the tree is built, and the tree
# builder balances the gated branches, so gatesyn's own tree estimate would only shift the port paths.
set_clock_latency 0.0 [get_clocks {clk ring_clk}]
# Clock gates stay as the RTL places them, including any whose enable is constant.
set_dont_touch [get_cells -filter "ref_name =~ ICG*" *.u_icg]

# SYNTHESIS
synthesize -effort [dict get $options effort] -stages $out/stages

# NETLIST AND REPORTS
write_netlist $out/pag.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_check_types > $out/design_rules.rpt

# CELL COUNTS
set counts [dict create total 0 flops 0 macros 0 clock_gates 0 buffers 0 inverters 0 ties 0 lvt 0 slvt 0 rvt 0]
set area 0.0
foreach cell [get_cells *] {
  set kind [get_property $cell ref_name]
  set area [expr {$area + [get_property $cell area]}]
  dict incr counts total
  if {[string match fake* $kind]} {
    dict incr counts macros
    continue
  }
  if {[string match DFF* $kind]} {
    dict incr counts flops
  } elseif {[string match ICG* $kind]} {
    dict incr counts clock_gates
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  } elseif {[string match TIE* $kind]} {
    dict incr counts ties
  }
  switch -glob -- $kind {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_L { dict incr counts lvt }
    *_ASAP7_75t_R { dict incr counts rvt }
  }
}
set cells [expr {[dict get $counts total] - [dict get $counts macros]}]
set slvt_share [expr {100.0 * [dict get $counts slvt] / max($cells, 1)}]

set report [open $out/counts.rpt w]
puts $report [format "%-22s %10s" figure value]
foreach name {total flops macros clock_gates buffers inverters ties lvt slvt rvt} {
  puts $report [format "%-22s %10d" $name [dict get $counts $name]]
}
puts $report [format "%-22s %10.1f" slvt_share_pct $slvt_share]
puts $report [format "%-22s %10.1f" area_um2 $area]
close $report

if {$slvt_share > 28.0} {
  flow_warning "SLVT cells are [format %.1f $slvt_share]% of the standard cells, above the 28% target"
}
