set stage_corners {SS FF}
source flow/setup.tcl
load_scenes 3_place $modes
set_mode func

set block [ord::get_db_block]
source flow/domains.tcl

# clock wires are priced on M5, where they will be routed
set_wire_rc -clock -layer $tree_wire_layer

# memory clock pins
# they leave the tree while it is built, so that it does not put them on a macro tree of their own,
# and join the nearest leaf net of their domain afterwards
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $memory_clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend memory_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $memory_clocks] memory clock pins taken off"

clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root -max_skew $tree_skew

# leaf nets: clock nets that reach a flop clock pin directly
proc leaf_nets {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [$block findNet $root_name]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFFH|SDFH)} $master]} {
        set leaf 1
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  return $leaves
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# each memory clock pin gets a buffer of its own, fed from the input of the nearest leaf buffer, so
# that it sits at the same depth of the tree as the flops; it is a strong one, halfway between the
# feeding driver and the pin, since the memory's clock pin is a heavy load and a buffer at the pin
# left the slew at its input over the limit
set dbu [$block getDbUnitsPerMicron]
set leaves [dict create]
set count 0
foreach entry $memory_clocks {
  lassign $entry iterm root_name
  if {![dict exists $leaves $root_name]} {
    dict set leaves $root_name [leaf_nets $root_name]
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net [dict get $leaves $root_name] {
    set source [driver $net]
    if {$source eq "" || [[[$source getInst] getMaster] isBlock]} continue
    lassign [centre [$source getInst]] source_x source_y
    set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$source getInst]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no leaf buffer for [[$iterm getInst] getName]/[[$iterm getMTerm] getName] under $root_name"
  }
  set feed ""
  foreach input [$best getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set feed [$input getNet] }
  }
  set name clkbuf_memory_$count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] $name]
  set net [odb::dbNet_create $block clknet_memory_$count]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { $pin connect $feed }
    if {[$pin isOutputSignal]} { $pin connect $net }
  }
  $iterm connect $net
  set feed_x $x
  set feed_y $y
  foreach pin [$feed getITerms] {
    if {[$pin isOutputSignal]} { lassign [centre [$pin getInst]] feed_x feed_y }
  }
  $buffer setLocation [expr {int(($x + $feed_x) / 2)}] [expr {int(($y + $feed_y) / 2)}]
  $buffer setPlacementStatus PLACED
  incr count
}
detailed_placement
puts "clock tree: $count memory clock pins on buffers of their own"

# constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
foreach scene_mode $modes {
  read_sdc -mode $scene_mode constraints/$scene_mode.sdc
}
set_mode func
estimate_parasitics -placement

# clock drivers over the slew target
# each tree buffer whose own output or loads read over the target is sized up, a step a round, and
# the parent nets are read again in the next round
for {set round 1} {$round <= 4} {incr round} {
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_memory_* $name]} continue
    set size [lsearch $tree_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $tree_sizes] - 1} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set worst 0
    foreach pin [get_pins -of_objects [get_nets [[$output getNet] getName]]] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $tree_slew_target} {
      replace_cell [get_cells $name] [lindex $tree_sizes [expr {$size + 1}]]
      incr resized
    }
  }
  puts "clock tree: sizing round $round, $resized drivers sized up"
  if {!$resized} break
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

puts "clock tree: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency -digits 1
report_clock_skew -digits 1

# repair setup at every slow scene and hold at every fast one
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

puts "clock tree: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency -digits 1
report_clock_skew -digits 1

global_connect
source flow/check_layout.tcl
save_stage 4_cts
