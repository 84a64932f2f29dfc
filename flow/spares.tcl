set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc spare_cell {name master net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
  }
  return $inst
}

proc spare_tie {name master} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $inst setDoNotTouch 1
  return [list $inst $net]
}

proc width_of {master} {
  [$::db findMaster $master] getWidth
}

# boxes that a spare group keeps clear of: macros with their halo and pin channels, port bands and
# the controllers' regions
set clearance [expr {round($spare_clearance * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach region [$block getRegions] {
  if {[string match guide_* [$region getName]]} continue
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc clear {x1 y1 x2 y2} {
  foreach box $::keepouts {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 + $::clearance && $x2 > $bx1 - $::clearance && $y1 < $by2 + $::clearance && $y2 > $by1 - $::clearance} {
      return 0
    }
  }
  return 1
}

# the row that holds a span whole, or none
proc row_at {x1 x2 y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x1 >= [$box xMin] && $x2 <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

# spare groups on a square grid
set group_width 0
foreach {master count} $spare_group {
  incr group_width [expr {$count * [width_of $master]}]
}
incr group_width [width_of $spare_tie_low]
set pitch [expr {round($spare_pitch * $dbu)}]
set core [$block getCoreArea]
set groups 0
set cells 0
set area 0.0
for {set row_index 0} {[$core yMin] + ($row_index + 0.5) * $pitch < [$core yMax]} {incr row_index} {
  for {set column 0} {[$core xMin] + ($column + 0.5) * $pitch < [$core xMax]} {incr column} {
    # a grid point in a keep-out takes the nearest clear place along its row within half a pitch
    set centre [expr {round([$core xMin] + ($column + 0.5) * $pitch - $group_width / 2)}]
    set y [expr {round([$core yMin] + ($row_index + 0.5) * $pitch)}]
    set found 0
    for {set shift 0} {$shift <= $pitch / 2 && !$found} {incr shift $dbu} {
      foreach x [list [expr {$centre - $shift}] [expr {$centre + $shift}]] {
        set row [row_at $x [expr {$x + $group_width}] $y]
        if {$row eq ""} continue
        set box [$row getBBox]
        if {[clear $x [$box yMin] [expr {$x + $group_width}] [$box yMax]]} {
          set y [$box yMin]
          set found 1
          break
        }
      }
    }
    if {!$found} continue

    set prefix [format "spare_%02d_%02d" $column $row_index]
    lassign [spare_tie ${prefix}_tie $spare_tie_low] tie net
    set insts [list $tie]
    foreach {master count} $spare_group {
      set kind [string tolower [lindex [split $master _] 0]]
      for {set index 0} {$index < $count} {incr index} {
        set inst [spare_cell ${prefix}_${kind}_$index $master $net]
        if {![regexp {^(DFFH|SDFH)} $master]} { $inst setDoNotTouch 1 }
        lappend insts $inst
      }
    }
    $net setDoNotTouch 1
    foreach inst $insts {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set master [$inst getMaster]
      incr x [$master getWidth]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr cells
    }
    incr groups
  }
}
puts [format "spares: %d groups of %d cells on a %.1f um pitch, %.1f um2" $groups [expr {$cells / max($groups, 1)}] \
  $spare_pitch $area]

# revision ties
# each tie of the revision byte gets a spare tie of the other value beside it, so that metal alone
# can move its load to the other value
set revision 0
foreach inst [$block getInsts] {
  if {![string match u_csr.u_revision.* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  set other [string map {TIEHI TIELO TIELO TIEHI} $master]
  if {![regexp {g_bit\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    error "spares: no bit index in [$inst getName]"
  }
  lassign [spare_tie spare_revision_$bit $other] tie net
  lassign [$inst getLocation] x y
  $tie setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $tie setPlacementStatus PLACED
  $net setDoNotTouch 1
  $inst setDoNotTouch 1
  incr revision
}
if {$revision != 8} {
  error "spares: $revision revision ties found, 8 expected"
}
puts "spares: 8 revision ties, each beside a spare tie of the other value"
