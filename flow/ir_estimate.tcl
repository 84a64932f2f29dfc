source flow/setup.tcl

read_db $::env(IR_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(IR_NET)
set out $::env(IR_OUT)

# a trial grid replaces the database's own, pins too, with settings changed as given
if {[info exists ::env(IR_NEW_GRID)] && $::env(IR_NEW_GRID)} {
  if {[info exists ::env(IR_SETTINGS)]} {
    foreach {name value} $::env(IR_SETTINGS) { set $name $value }
  }
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
  }
  source flow/grid.tcl
  write_db $out.grid.odb
}

# sheet resistance
# the platform gives ohms per micron of minimum-width wire and ohms per cut; M8 and M9 have no value
# there and take M7's sheet resistance
set sheet {}
set channel [open $platform/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {set_layer_rc -layer (M\d) -resistance (\S+)} $line -> layer value]} {
    set width [expr {double([[$tech findLayer $layer] getWidth]) / [$tech getDbUnitsPerMicron]}]
    dict set sheet $layer [expr {$value * 1000.0 * $width}]
  } elseif {[regexp {set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer value]} {
    dict set sheet $layer [expr {$value * 1000.0}]
  }
}
close $channel
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
# a split of the drop by level takes the named levels as ideal conductors
if {[info exists ::env(IR_IDEAL)]} {
  foreach layer $::env(IR_IDEAL) { dict set sheet $layer [expr {[dict get $sheet $layer] * 1e-4}] }
}
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
  puts [format "ir: %s %.3f ohm" $layer $ohms]
}

# cell power
# a table of instance and watts, from the workload's power report; memories add their power figures
set channel [open $::env(IR_POWER)]
set total 0.0
set count 0
foreach line [split [read $channel] \n] {
  set fields [split $line \t]
  if {[llength $fields] < 6 || [lindex $fields 0] eq "instance"} continue
  set name [string map {\\ {}} [lindex $fields 0]]
  set watts [lindex $fields 5]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {[dict exists $memory_power_mw $master]} {
    set watts [expr {$watts + [dict get $memory_power_mw $master] / 1000.0}]
  }
  if {$watts <= 0} continue
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
  incr count
}
close $channel
puts [format "ir: %d instances, %.1f mW" $count [expr {$total * 1000}]]

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net $net_name -voltage_file $out.voltage.csv -enable_em -em_outfile $out.current.csv
