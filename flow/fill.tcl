source flow/settings.tcl
set stage_corners $corners
set ::clock_tree_built 1
source flow/setup.tcl
load_scenes 5_2_route $modes
set_mode func

# clock pins over the routed slew target
# several far loads of one tree buffer get a clone of it, fed from its input net half way to them, so
# that they keep one buffer stage and the port skew stays; a single far load, whose own wire a clone
# would still drive, gets a repeater
set clock_routed_slew_target 60
set clock_repeater BUFx12f_ASAP7_75t_SL
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set splits {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  set far {}
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lappend loads $iterm
    if {[get_property $pin slew_max] > $clock_routed_slew_target} {
      lappend far $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]] || ![llength $far]} continue
  lappend splits [list $net $driver $far [llength $loads]]
}
puts "clock nets over the routed slew target: [llength $splits]"

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

if {[llength $splits]} {
  global_route -start_incremental
  set count 0
  foreach split $splits {
    lassign $split net driver far load_count
    set driver_inst [$driver getInst]
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [centre $far] far_x far_y
    set x [expr {($driver_x + $far_x) / 2.0 / $units}]
    set y [expr {($driver_y + $far_y) / 2.0 / $units}]
    set pins {}
    foreach iterm $far {
      lappend pins [sta::db_to_sta_pin $iterm]
      puts [format "clock split %d: %s, %.1f ps" $count [get_full_name [lindex $pins end]] \
        [get_property [lindex $pins end] slew_max]]
    }
    if {[llength $far] == 1} {
      insert_buffer -buffer_cell $clock_repeater -load_pins $pins -location [list $x $y] \
        -buffer_name clkbuf_repeat_$count -net_name clknet_repeat_$count
      puts "clock split $count: one load over, repeated by $clock_repeater"
    } else {
      set input ""
      foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
      }
      set master [$driver_inst getMaster]
      set clone [odb::dbInst_create $block $master clkbuf_clone_$count]
      set clone_net [odb::dbNet_create $block clknet_clone_$count]
      $clone_net setSigType CLOCK
      foreach iterm [$clone getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $clone_net
        }
      }
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
      $clone setPlacementStatus PLACED
      puts "clock split $count: [llength $far] of $load_count loads moved to a [$master getName] clone fed from [$input getName]"
      set wire [$input getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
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
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $build/5_3_clock_drc.rpt -droute_end_iter $route_iterations -verbose 1
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  foreach split $splits {
    lassign $split net driver far
    foreach iterm $far {
      set pin [sta::db_to_sta_pin $iterm]
      puts [format "clock split load %s: %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
    }
  }
}

# repair on extracted wires, against port budgets taken on them, then fill the rows
source flow/budgets.tcl
budgets_on_wires $modes
set_mode func
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -setup_margin $setup_margin -hold_margin $hold_margin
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
