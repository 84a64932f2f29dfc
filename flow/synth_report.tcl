source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set synth [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
read_verilog $synth/rpe.v
link_design rpe
source flow/domains.tcl

set block [ord::get_db_block]
set cells 0
set flavour_count [dict create L 0 SL 0 R 0]
set area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    dict incr flavour_count $flavour
  }
}

set report [open $synth/report.txt w]
puts $report [format "cells\t%d" $cells]
puts $report [format "cell_area_um2\t%.1f" $area]
puts $report [format "macros\t%d" $macros]
dict for {flavour count} $flavour_count {
  puts $report [format "share_%s_pct\t%.1f" $flavour [expr {100.0 * $count / $cells}]]
}
foreach {domain root} $clock_roots {
  puts $report [format "flops_%s\t%d" $domain [llength [domain_flops $root]]]
}
set controller_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFH} [[$inst getMaster] getName]]} continue
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} { incr controller_flops }
  }
}
puts $report [format "flops_controllers\t%d" $controller_flops]
close $report
