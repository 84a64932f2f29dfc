source flow/setup.tcl
load_stage 2_3_stitched $placement_mode

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock controllers
# each controller is held in a small region above its clock pin, at the mean height of its domain's
# flops, which the placer would not find as it leaves clock nets out
source flow/domains.tcl
foreach {domain root} $clock_roots {
  set places [lmap inst [domain_flops $root] { centre $inst }]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
  lassign [dict get $controllers $domain] pin prefix
  set pin_box [[$block findBTerm $pin] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set half [expr {round($controller_box * $dbu / 2)}]
  set region [odb::dbRegion_create $block $prefix]
  odb::dbBox_create $region [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  set group [odb::dbGroup_create $region $prefix]
  foreach inst [$block getInsts] {
    if {[string match $prefix.* [$inst getName]]} {
      $group addInst $inst
    }
  }
  puts [format "controller: %s at %.1f %.1f um" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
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
  # a band that meets a controller's region is cut around it, so that the controller's few cells find
  # room among the port registers
  set vertical [expr {$x2 - $x1 < $y2 - $y1}]
  set pieces [list [expr {$vertical ? $y1 : $x1}] [expr {$vertical ? $y2 : $x2}]]
  foreach other [$block getRegions] {
    if {[string match guide_* [$other getName]]} continue
    foreach box [$other getBoundaries] {
      if {!([$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1)} continue
      set low [expr {($vertical ? [$box yMin] : [$box xMin]) - round($halo * $dbu)}]
      set high [expr {($vertical ? [$box yMax] : [$box xMax]) + round($halo * $dbu)}]
      set cut {}
      foreach {start end} $pieces {
        if {$start < $low} { lappend cut $start [expr {min($end, $low)}] }
        if {$end > $high} { lappend cut [expr {max($start, $high)}] $end }
      }
      set pieces $cut
    }
  }
  set region [odb::dbRegion_create $block $interface]
  foreach {start end} $pieces {
    if {$vertical} {
      odb::dbBox_create $region $x1 $start $x2 $end
    } else {
      odb::dbBox_create $region $start $y1 $end $y2
    }
  }
  set group [odb::dbGroup_create $region $interface]
  foreach inst [dict values $registers] { $group addInst $inst }
  dict set port_groups $interface $group
  puts [format "ports: %s, %d registers in %.1f %.1f %.1f %.1f um" $interface [dict size $registers] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}

# port buffers
# every switching port meets one buffer, placed at its pin in the port band of its interface; test_mode
# is constant in this mode, which buffer_ports passes over, so it gets its buffer by hand
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -net test_mode -buffer_cell $port_buffer -buffer_name port_test_mode -net_name port_test_mode

proc port_buffer {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::port_buffer} { return $inst }
  }
  return ""
}

set buffered 0
set inset [expr {round($port_inset * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set inst [port_buffer $bterm]
  if {$inst eq ""} continue
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  foreach {interface patterns} $port_interfaces {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { [dict get $port_groups $interface] addInst $inst }
    }
  }
  incr buffered
}
puts "ports: $buffered port buffers"

# datapath guides, clear of the controllers
source flow/guides.tcl
guide_datapath
set channels [hold_channels]

# timing-driven placement from the stitched spread
global_placement -timing_driven -incremental -density $density

release_channels $channels

# spare cells
source flow/spares.tcl

# design rules, with the tree of test_se, and setup against ideal clocks; the spare cells and the
# revision ties keep their legal places from here on
repair_design
detailed_placement
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [string match u_csr.u_revision.* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# scan flops and repair buffers join the supply nets
global_connect
source flow/check_layout.tcl

save_stage 3_place
