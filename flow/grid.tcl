add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $strap_m5 strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
lassign $strap_m6 strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset

# M7 carries only the landings of the stacks from M6 to M8, on kept tracks, ground on the first pattern
# and power on the second; the straps drawn here are cut back to those landings below, and start one
# period in from the west edge, where the vias' enclosures would leave the die
add_pdn_stripe -grid core -layer M7 -width [expr {$m7_pitch / 2}] -spacing [expr {$m7_pitch / 2}] \
  -pitch $strap_m7_pitch -offset [expr {[lindex $m7_kept 0] + $m7_period}]

# M8 pairs lie over the M6 pairs, so that each stack is a short M7 landing
lassign $strap_m8 strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
lassign $strap_m9 strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# their supply pins are M4 bars across the whole macro, reached by M5 straps inside its outline, and
# M7 landings on the kept tracks above it; the register files of the crossing fifo draw the most
# current for their area and get the densest of both
set grid_block [ord::get_db_block]
set grid_dbu [$grid_block getDbUnitsPerMicron]
foreach inst [$grid_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    set straps $strap_register_file
    set landing $landing_register_file
  } else {
    set straps $strap_memory
    set landing $landing_memory
  }
  set grid memory_[$inst getName]
  set x [expr {double([[$inst getBBox] xMin]) / $grid_dbu}]
  set offset [expr {fmod([lindex $m7_kept 0] - $x, $m7_period)}]
  if {$offset < 0} { set offset [expr {$offset + $m7_period}] }
  set offset [expr {$offset + $m7_period}]
  regsub -all {[^A-Za-z0-9_]} [$inst getName] {\\&} pattern
  define_pdn_grid -name $grid -macro -instances [list ^$pattern$] -halo 0 -voltage_domains CORE
  lassign $straps strap_width strap_spacing strap_pitch strap_offset
  add_pdn_stripe -grid $grid -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
  add_pdn_stripe -grid $grid -layer M7 -width [expr {$m7_pitch / 2}] -spacing [expr {$m7_pitch / 2}] \
    -pitch $landing -offset $offset
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078 -max_rows 4
}

pdngen

# M7 landings
# each M7 strap keeps a piece around every group of its vias, so that the tracks between the M6 and M8
# pairs stay free for signal routes; straps of the core and of a memory on one track are taken together,
# and a piece is never shorter than the layer's minimum area asks
proc cut_landings {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.3 * $dbu)}]
  set shortest [expr {round(0.1 * $dbu)}]
  set pieces 0
  foreach supply {VDD VSS} {
    set tracks [dict create]
    set vias {}
    set swires [[$block findNet $supply] getSWires]
    foreach swire $swires {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} { set via [$wire getTechVia] }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {"M7" in $layers} { lappend vias [$wire getBox] }
        } elseif {[[$wire getTechLayer] getName] eq "M7"} {
          dict lappend tracks "[$wire xMin] [$wire xMax]" $wire
          set layer [$wire getTechLayer]
        }
      }
    }
    set target [lindex $swires 0]
    dict for {track straps} $tracks {
      lassign $track x1 x2
      set spans {}
      foreach strap $straps {
        foreach box $vias {
          if {[$box xMax] <= $x1 || [$box xMin] >= $x2} continue
          if {[$box yMax] <= [$strap yMin] || [$box yMin] >= [$strap yMax]} continue
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
      set merged {}
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$high - $low < $shortest} {
          set middle [expr {($low + $high) / 2}]
          set low [expr {$middle - $shortest / 2}]
          set high [expr {$middle + $shortest / 2}]
        }
        if {[llength $merged] && $low <= [lindex $merged end 1] + $reach} {
          lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
          lappend merged [list $low $high]
        }
      }
      foreach span $merged {
        odb::dbSBox_create $target $layer $x1 [lindex $span 0] $x2 [lindex $span 1] STRIPE
        incr pieces
      }
      foreach strap $straps { odb::dbSBox_destroy $strap }
    }
  }

  # the straps' ends on the die edge became pin shapes, which the landings no longer reach
  foreach supply {VDD VSS} {
    foreach bterm [[$block findNet $supply] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set kept {}
        set cut 0
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M7"} {
            incr cut
          } else {
            lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        if {!$cut} continue
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        if {![llength $kept]} continue
        set bpin [odb::dbBPin_create $bterm]
        foreach box $kept { odb::dbBox_create $bpin {*}$box }
        $bpin setPlacementStatus $status
      }
    }
  }
  puts "grid: $pieces M7 landings"
}
cut_landings
