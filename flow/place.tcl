source flow/setup.tcl
load_stage 2_3_stitched $placement_mode

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock controllers
# each controller is held in a small region at the centroid of its domain's flops, which the placer
# would not find as it leaves clock nets out; its clock pin moves on the south edge to below it
source flow/domains.tcl
foreach {domain root} $clock_roots {
  set places [lmap inst [domain_flops $root] { centre $inst }]
  set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
  lassign [dict get $controllers $domain] pin prefix
  set half [expr {round($controller_box * $dbu / 2)}]
  set region [odb::dbRegion_create $block $prefix]
  odb::dbBox_create $region [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  set group [odb::dbGroup_create $region $prefix]
  foreach inst [$block getInsts] {
    if {[string match $prefix.* [$inst getName]]} {
      $group addInst $inst
    }
  }
  set pin_x [expr {double($x) / $dbu}]
  place_pin -pin_name $pin -layer $pin_layer_along -location [list $pin_x 0] -force_to_die_boundary
  if {$domain eq "reg"} {
    place_pin -pin_name scan_clk -layer $pin_layer_along -location [list [expr {$pin_x + 2}] 0] -force_to_die_boundary
  }
  puts [format "controller: %s at %.1f %.1f um" $prefix $pin_x [expr {double($y) / $dbu}]]
}

# port registers
proc is_flop {inst} {
  regexp {^(DFFH|SDFH)} [[$inst getMaster] getName]
}

proc is_logic {inst} {
  expr {![[$inst getMaster] isBlock] && ![is_flop $inst]}
}

# registers whose data pin a port reaches through at most port_depth gates, and those that reach an
# output port so
proc port_registers {bterm} {
  set found {}
  set level [list [$bterm getNet]]
  for {set depth 0} {$depth <= $::port_depth && [llength $level]} {incr depth} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
          if {[is_flop $inst] && $pin eq "D"} {
            lappend found $inst
          } elseif {[is_logic $inst]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
          }
        } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
          if {[is_flop $inst]} {
            lappend found $inst
          } elseif {[is_logic $inst]} {
            foreach input [$inst getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
            }
          }
        }
      }
    }
    set level $next
  }
  return $found
}

set core [$block getCoreArea]
set band [expr {round($port_band * $dbu)}]
foreach {interface patterns} $port_interfaces {
  set registers [dict create]
  set xs {}
  set ys {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      set pin [$bterm getBBox]
      lappend xs [$pin xMin] [$pin xMax]
      lappend ys [$pin yMin] [$pin yMax]
      foreach inst [port_registers $bterm] { dict set registers [$inst getName] $inst }
    }
  }
  set x1 [tcl::mathfunc::min {*}$xs]
  set x2 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::min {*}$ys]
  set y2 [tcl::mathfunc::max {*}$ys]
  if {$x2 - $x1 < $y2 - $y1} {
    set x1 [expr {$x1 <= [$core xMin] ? [$core xMin] : $x2 - $band}]
    set x2 [expr {$x1 + $band}]
  } else {
    set y1 [expr {$y1 <= [$core yMin] ? [$core yMin] : $y2 - $band}]
    set y2 [expr {$y1 + $band}]
  }
  set region [odb::dbRegion_create $block $interface]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $interface]
  foreach inst [dict values $registers] { $group addInst $inst }
  puts [format "ports: %s, %d registers in %.1f %.1f %.1f %.1f um" $interface [dict size $registers] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}

# pin channels
# cells in a channel between two macros can only reach the rest of the core over the macros, so
# the channels hold the buffers at the macro pins and little else
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set channels 0
set channel_blockages {}
foreach left $macros {
  set left_box [$left getBBox]
  foreach right $macros {
    set right_box [$right getBBox]
    set gap [expr {[$right_box xMin] - [$left_box xMax]}]
    if {$gap <= 0 || $gap > 2 * $pin_channel * $dbu} continue
    set y1 [expr {max([$left_box yMin], [$right_box yMin])}]
    set y2 [expr {min([$left_box yMax], [$right_box yMax])}]
    if {$y2 <= $y1} continue
    lappend channel_blockages [create_blockage -region [list [expr {double([$left_box xMax]) / $dbu}] [expr {double($y1) / $dbu}] \
      [expr {double([$right_box xMin]) / $dbu}] [expr {double($y2) / $dbu}]] -max_density $channel_density]
    incr channels
  }
}
puts "channels: $channels held to $channel_density% density"

# delay line
# the six stages of the payload delay line are spread in equal steps from the ingress registers to
# the crossing fifo column, each in a box just clear of the wall below it; left alone the placer
# packed them into the parking buffer's pin channels
proc wall_top {x1 x2} {
  set core [$::block getCoreArea]
  set top [$core yMin]
  foreach inst $::macros {
    set box [$inst getBBox]
    if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2 && [$box xMin] < $x2 && [$box xMax] > $x1} {
      set top [expr {max($top, [$box yMax])}]
    }
  }
  return $top
}

set fifo_x [tcl::mathfunc::min {*}[lmap inst $macros {
  expr {[[$inst getMaster] getName] eq "fakeregfile_32x46" ? [[$inst getBBox] xMin] : [continue]} }]]
lassign $delay_line_size box_width box_height
set line_start [expr {$port_band * $dbu}]
set line_step [expr {($fifo_x - $line_start) / 7.0}]
for {set stage 0} {$stage < 6} {incr stage} {
  set centre [expr {$line_start + ($stage + 1) * $line_step}]
  set x1 [expr {round($centre - $box_width * $dbu / 2)}]
  set x2 [expr {round($centre + $box_width * $dbu / 2)}]
  set y1 [expr {[wall_top $x1 $x2] + round($halo * $dbu)}]
  set y2 [expr {$y1 + round($box_height * $dbu)}]
  # a box that meets a controller's region moves above it, since the controller's few cells would
  # otherwise find no room among the stage's flops
  foreach other [$block getRegions] {
    foreach other_box [$other getBoundaries] {
      if {[$other_box xMin] < $x2 && [$other_box xMax] > $x1 && [$other_box yMin] < $y2 && [$other_box yMax] > $y1} {
        set y1 [expr {[$other_box yMax] + round($halo * $dbu)}]
        set y2 [expr {$y1 + round($box_height * $dbu)}]
      }
    }
  }
  set region [odb::dbRegion_create $block delay_line_$stage]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region delay_line_$stage]
  set members 0
  set prefix "u_place.g_line\\\[$stage\\\]."
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "delay line: stage %d, %d cells in %.1f %.1f %.1f %.1f um" $stage $members \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}

# timing-driven placement from the stitched spread
global_placement -timing_driven -incremental -density $density

# the channel blockages cover the channels' tap cells, which the legality check refuses, so they
# serve global placement only
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# design rules, with the tree of test_se, and setup against ideal clocks
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# scan flops and repair buffers join the supply nets
global_connect
source flow/check_layout.tcl

save_stage 3_place
