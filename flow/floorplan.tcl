source flow/setup.tcl

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/rpe.v"}]
read_verilog $netlist
link_design rpe
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc master_area {inst} {
  set master [$inst getMaster]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# outline
# cells and macros take their area from LEF, which gives the macros 849 um2 more than Liberty
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [master_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $inst]}]
  }
}
lassign $die_size width height
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]

# tracks
# the platform's tracks, but for M7, which keeps two of every three tracks
source $platform/openRoad/make_tracks.tcl
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
foreach offset $m7_kept {
  make_tracks M7 -x_offset $offset -x_pitch $m7_period -y_offset 0.016 -y_pitch 0.064
}

# macros
proc macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc snap {value} {
  expr {0.048 * ceil($value / 0.048 - 1e-6)}
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# pairs stand back to back along a wall, each a mirrored macro, a pin channel and an upright macro,
# so that the two pin columns face each other across the channel; a small gap between pairs keeps
# the supply bars of neighbouring macros apart, which the router flags where they abut
proc place_pairs {insts x y} {
  set width [microns [[[lindex $insts 0] getMaster] getWidth]]
  set first 1
  foreach {left right} $insts {
    if {!$first} { set x [expr {$x + $::macro_gap}] }
    set first 0
    set x [snap $x]
    place_fixed $left $x $y MY
    set x [snap [expr {$x + $width + $::pin_channel}]]
    place_fixed $right $x $y R0
    set x [expr {$x + $width}]
  }
  return $x
}

set translation [macros fakeram_256x128 u_xlate.*]
set parking {}
foreach inst [macros fakeram_256x128 *] {
  if {$inst ni $translation} { lappend parking $inst }
}
set keys [macros fakeram7_128x64 *]
set faults [macros fakeram_256x64 *]
set fifo [macros fakeregfile_32x46 *]

set translation_height [microns [[[lindex $translation 0] getMaster] getHeight]]
set key_height [microns [[[lindex $keys 0] getMaster] getHeight]]
set fault_height [microns [[[lindex $faults 0] getMaster] getHeight]]
set fifo_width [microns [[[lindex $fifo 0] getMaster] getWidth]]
set fifo_height [microns [[[lindex $fifo 0] getMaster] getHeight]]

# translation cache, north wall west
set translation_end [place_pairs $translation 0 [expr {$height - $translation_height}]]

# key cache, south wall west, two rows of pairs
set row_size [expr {[llength $keys] / 2}]
set key_end [place_pairs [lrange $keys 0 [expr {$row_size - 1}]] 0 0]
place_pairs [lrange $keys $row_size end] 0 [expr {$key_height + $row_gap}]

# parking buffer, south wall east, starting clear of the translation cache
set parking_start [expr {$translation_end + 2 * $halo}]
set parking_end [place_pairs $parking $parking_start 0]

# fault queue, north wall beside the agent ports
set agent_gap [expr {($parking_end - $translation_end) / 4}]
set fault_start [expr {$translation_end + $agent_gap}]
set fault_end [place_pairs $faults $fault_start [expr {$height - $fault_height}]]

# crossing fifo, a column east of the parking buffer with its pins facing west
set fifo_x [snap [expr {$parking_end + $fifo_gap}]]
set fifo_y [snap [expr {($height - [llength $fifo] * $fifo_height) / 2}]]
foreach inst $fifo {
  place_fixed $inst $fifo_x $fifo_y R0
  set fifo_y [expr {$fifo_y + $fifo_height}]
}
set east_room [expr {$width - $fifo_x - $fifo_width}]
if {$east_room < $east_strip} {
  error "floorplan: [format %.1f $east_room] um east of the crossing fifo, $east_strip needed; the core is too narrow"
}

# keep-outs and taps
# rows are cut back from every macro edge, which keeps cells out of the halo and leaves each pin channel
# a strip of rows for the buffers at the macro pins
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_$base_flavour \
  -endcap_master TAPCELL_ASAP7_75t_$base_flavour -halo_width_x $halo -halo_width_y $halo

source flow/grid.tcl
source flow/pins.tcl

save_stage 1_floorplan
