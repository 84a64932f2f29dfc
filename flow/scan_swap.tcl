source flow/setup.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set enable [[$block findBTerm $scan_enable] getNet]

proc excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# each plain flop becomes the scan flop of the same size and flavour under the same name; SDFH stores
# the complement like DFFHQN, so D, CLK and QN keep their nets
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^$scan_flop\$" [[$inst getMaster] getName] -> size flavour] || [excluded $name]} continue
  set master [[ord::get_db] findMaster [format $scan_twin $size $flavour]]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}.plain"
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  if {$status ne "NONE"} {
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
  }
  incr swapped
}
puts "scan swap: $swapped flops"

# the scan flops join the supply nets
global_connect

save_stage 2_1_scan
