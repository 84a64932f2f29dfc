proc block_macros {} {
  lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }
}

# pin channels
# cells in a channel between two macros can only reach the rest of the core over the macros, so the
# channels hold the buffers at the macro pins and little else while the placer spreads the cells;
# the blockages also cover the channels' tap cells, which the legality check refuses, so they are
# removed after each global placement
proc hold_channels {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set macros [block_macros]
  set blockages {}
  foreach left $macros {
    set left_box [$left getBBox]
    foreach right $macros {
      set right_box [$right getBBox]
      set gap [expr {[$right_box xMin] - [$left_box xMax]}]
      if {$gap <= 0 || $gap > 2 * $::pin_channel * $dbu} continue
      set y1 [expr {max([$left_box yMin], [$right_box yMin])}]
      set y2 [expr {min([$left_box yMax], [$right_box yMax])}]
      if {$y2 <= $y1} continue
      lappend blockages [create_blockage -max_density $::channel_density \
        -region [lmap value [list [$left_box xMax] $y1 [$right_box xMin] $y2] { expr {double($value) / $dbu} }]]
    }
  }
  puts "guides: [llength $blockages] pin channels held to $::channel_density% density"
  return $blockages
}

proc release_channels {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# top of the macros standing on the south edge between x1 and x2
proc wall_top {x1 x2} {
  set core [[ord::get_db_block] getCoreArea]
  set top [$core yMin]
  foreach inst [block_macros] {
    set box [$inst getBBox]
    if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2 && [$box xMin] < $x2 && [$box xMax] > $x1} {
      set top [expr {max($top, [$box yMax])}]
    }
  }
  return $top
}

# a box centred at x just clear of the south wall, moved above any region that it meets, with the
# cells whose names start with one of the prefixes
proc guide_box {name centre prefixes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::guide_size width height
  set x1 [expr {round($centre - $width * $dbu / 2)}]
  set x2 [expr {round($centre + $width * $dbu / 2)}]
  set y1 [expr {[wall_top $x1 $x2] + round($::halo * $dbu)}]
  set y2 [expr {$y1 + round($height * $dbu)}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach other [$block getRegions] {
      foreach box [$other getBoundaries] {
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          set y1 [expr {[$box yMax] + round($::halo * $dbu)}]
          set y2 [expr {$y1 + round($height * $dbu)}]
          set moved 1
        }
      }
    }
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "guides: %s, %d cells in %.1f %.1f %.1f %.1f um" $name $members \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}

# datapath guides
# the six stages of the payload delay line are spread in equal steps from the ingress registers to the
# crossing fifo column, so that no hop crosses the core, and the replay beat register stands in the gap
# of the south wall between the key cache and the parking buffer, which splits the replay's way back
# to the ingress registers; the guides are made again once the controllers and port bands have theirs
proc guide_datapath {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach group [$block getGroups] {
    if {[string match guide_* [$group getName]]} {
      set region [$group getRegion]
      odb::dbGroup_destroy $group
      odb::dbRegion_destroy $region
    }
  }

  set macros [block_macros]
  set keys [lmap inst $macros { expr {[[$inst getMaster] getName] eq "fakeram7_128x64" ? [$inst getBBox] : [continue]} }]
  set parking [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq "fakeram_256x128" && ![string match u_xlate.* [$inst getName]] ?
      [$inst getBBox] : [continue]} }]
  set key_end [tcl::mathfunc::max {*}[lmap box $keys { $box xMax }]]
  set parking_start [tcl::mathfunc::min {*}[lmap box $parking { $box xMin }]]
  guide_box guide_replay [expr {($key_end + $parking_start) / 2.0}] [list "u_miss.replay_beat_data\\\["]

  set fifo_x [tcl::mathfunc::min {*}[lmap inst $macros {
    expr {[[$inst getMaster] getName] eq "fakeregfile_32x46" ? [[$inst getBBox] xMin] : [continue]} }]]
  set start [expr {$::port_band * $dbu}]
  set step [expr {($fifo_x - $start) / 7.0}]
  for {set stage 0} {$stage < 6} {incr stage} {
    guide_box guide_line_$stage [expr {$start + ($stage + 1) * $step}] [list "u_place.g_line\\\[$stage\\\]."]
  }
}
