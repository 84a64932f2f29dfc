source flow/settings.tcl
set stage_corners $corners
set ::clock_tree_built 1
source flow/setup.tcl
load_scenes 5_2_route $modes
set_mode func

# clock pins over the routed slew target
# the placement estimate read a two-load scan_clk trunk net 20 ps under its routed slew (run r10);
# a larger driver gained 3 ps there and double-width wires lost 30, so the loads of a tree buffer
# that read over the limit get a repeater of their own, half way from the driver. A repeater
# delays its loads by about 13 ps, and repeating two rx leaves at 59.9 ps took the rx skew over
# its limit, so loads under the limit keep their wires
set clock_routed_slew_target 60
set clock_repeater BUFx12f_ASAP7_75t_SL
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set repeats {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[get_property $pin slew_max] > $clock_routed_slew_target} {
      lappend far $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]] || ![llength $far]} continue
  lappend repeats [list $net $driver $far]
}
puts "clock repeaters: [llength $repeats]"

if {[llength $repeats]} {
  global_route -start_incremental
  set count 0
  foreach repeat $repeats {
    lassign $repeat net driver far
    lassign [$driver getAvgXY] found driver_x driver_y
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [sta::db_to_sta_pin $iterm]
      puts [format "clock repeater %d: %s, %.1f ps" $count [get_full_name [lindex $pins end]] \
        [get_property [lindex $pins end] slew_max]]
    }
    set units [$block getDbUnitsPerMicron]
    set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $units}]
    set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $units}]
    insert_buffer -buffer_cell $clock_repeater -load_pins $pins -location [list $x $y] \
      -buffer_name clkbuf_repeat_$count -net_name clknet_repeat_$count
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  detailed_placement
  foreach net [$block getNets] {
    if {[string match clknet_repeat_* [$net getName]]} { $net setSigType CLOCK }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/5_3_clock_drc.rpt -droute_end_iter $route_iterations -verbose 1
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  foreach repeat $repeats {
    lassign $repeat net driver far
    foreach iterm $far {
      set pin [sta::db_to_sta_pin $iterm]
      puts [format "clock repeater load %s: %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
    }
  }
}

# repair on extracted wires, then fill the rows
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -hold_margin $hold_margin
filler_placement $filler_cells
global_connect
check_placement

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "route: final"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1

source flow/check_layout.tcl
save_stage 5_3_fill
