# supply straps at the edges
# the M5 straps of the core grid and of the memories run to the north and south edges, so pins there
# keep clear of them
proc edge_straps {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set edges [dict create top {} bottom {}]
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $::pin_layer_along} continue
        foreach {edge y} [list bottom [$die yMin] top [$die yMax]] {
          if {[$wire yMin] <= $y && [$wire yMax] >= $y} {
            dict lappend edges $edge [expr {double([$wire xMin]) / $dbu - $::strap_keepout}] \
              [expr {double([$wire xMax]) / $dbu + $::strap_keepout}]
          }
        }
      }
    }
  }
  return $edges
}

proc clear_of_straps {x edge} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach {low high} [dict get $::strap_edges $edge] {
      if {$x > $low && $x < $high} {
        set x [expr {$high + 0.048}]
        set moved 1
      }
    }
  }
  return $x
}
