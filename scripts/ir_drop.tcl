# Static IR drop of one supply net of the final layout, for the project's own drop check (scripts/ir_drop.py).
# Runs in the place-and-route tool on the final database. Inputs from the environment: IR_DB (layout), IR_INPUTS (Tcl written by ir_drop.py: the net, its voltage, the
# feed points and each instance's power), IR_VOLTAGES (output CSV of pin voltages).
source [file join [file dirname [info script]] .. flow lib stage.tcl]

set_thread_count $threads
read_db $::env(IR_DB)
source $::env(IR_INPUTS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# RESISTANCE
# Sheet resistance of each metal from the kit's extraction rules as the flow reads them (ohm per um of a
# minimum-width wire times that width), and each cut's resistance from the same rules.
foreach {layer ohms_per_um} $metal_ohms_per_um {
  set tech_layer [$tech findLayer $layer]
  $tech_layer setResistance [expr {$ohms_per_um * [ord::dbu_to_microns [$tech_layer getWidth]]}]
}
foreach {layer ohms} $cut_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# SUPPLIES
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $supply_volts }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# POWER
# Each instance draws the power that the inputs give it; an instance that they leave out draws nothing, and the
# count of those is printed for the judge.
# The figures name instances without the layout's escapes.
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set powered 0
foreach {name watts} $instance_watts {
  if {![dict exists $by_name $name]} {
    puts "ir_drop: instance $name is not in the layout"
    exit 1
  }
  set_pdnsim_inst_power -inst [[dict get $by_name $name] getName] -power $watts
  incr powered
}
set unpowered [expr {[llength [$block getInsts]] - $powered}]
puts "ir_drop: $powered instances powered, $unpowered in the layout without a figure"

# FEED POINTS
# The net's own block pins are replaced by one pin whose boxes are the feed points: a square of the strap's width
# centred on each point.
set net [$block findNet $supply_net]
foreach term [$net getBTerms] {
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set term [lindex [$net getBTerms] 0]
if {$term eq ""} {
  set term [odb::dbBTerm_create $net ${supply_net}_feed]
}
set feed [odb::dbBPin_create $term]
foreach point $feed_points {
  lassign $point layer x y half_width
  odb::dbBox_create $feed [$tech findLayer $layer] \
    [ord::microns_to_dbu [expr {$x - $half_width}]] [ord::microns_to_dbu [expr {$y - $half_width}]] \
    [ord::microns_to_dbu [expr {$x + $half_width}]] [ord::microns_to_dbu [expr {$y + $half_width}]]
}
$feed setPlacementStatus FIRM
puts "ir_drop: [llength $feed_points] feed points on $supply_net"

analyze_power_grid -net $supply_net -voltage_file $::env(IR_VOLTAGES)
