source flow/settings.tcl
set stage_corners $corners
set ::clock_tree_built 1
source flow/setup.tcl
load_scenes eco_base $modes
set_mode func

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# release 1.3 in metal: a zero-length frame is neither checked nor translated, and ID reads 0x02.
# Only spare cells are used and no cell is added, removed, moved or resized, so the base layers stay
# those of release 1.2 and only signal wires on M1 to M7 change. The key check's status and the
# first page's hit are forced at their registers' D pins, where release 1.2 leaves 130 ps or more,
# so that the strong flops still drive the decision.

# the one instance whose name starts with a prefix; names keep the escapes of their brackets
proc inst_named {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances start with $prefix"
  }
  return [lindex $found 0]
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  return $iterm
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco: [$net getName] has no driver"
}

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# an unused spare is one whose inputs all lie on its group's tie net
proc unused_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_tie_net [$net getName]]} { return 0 }
  }
  return 1
}

# the unused spare of a master nearest to the middle of the given instances, held for its use
set used {}
set reserved {}
proc nearest_spare {master near} {
  set x 0
  set y 0
  foreach inst $near {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set x [expr {$x / [llength $near]}]
  set y [expr {$y / [llength $near]}]
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $master} continue
    if {[lsearch -exact $::reserved [$inst getName]] >= 0 || ![unused_spare $inst]} continue
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no unused $master" }
  lappend ::reserved [$best getName]
  puts [format "eco: %s, %.1f um from its target" [$best getName] [expr {double($best_distance) / $::dbu}]]
  return [$best getName]
}

# a spare cell leaves its group's tie net for the nets given, input by input
proc use_spare {name connections} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no spare cell $name" }
  if {![string match spare_* $name]} { error "eco: $name is not a spare cell" }
  # spares and their tie nets are held from repair by dont_touch, which also bars a change of their pins
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [pin_of $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$iterm isInputSignal] && ![string match spare_*_tie_net [$old getName]]} {
        error "eco: spare input $name/$pin is on [$old getName], not on its tie net"
      }
      touch $old
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $held
    }
    $iterm connect $net
    touch $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_tie_net [[$iterm getNet] getName]]} {
      error "eco: spare input $name/[[$iterm getMTerm] getName] left on its tie net"
    }
  }
  $inst setDoNotTouch 1
  lappend ::used $name
  return $inst
}

# the combinational cells in front of a flop's D pin, traced back to registers, macros and ports
proc d_cone {flop} {
  set cone [dict create]
  set nets [list [[pin_of $flop D] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        if {[dict exists $cone [$inst getName]]} continue
        dict set cone [$inst getName] 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  return $cone
}

# the loads of a flop's output that lie in its own D cone, which hold its value while its enable is low
proc hold_path {flop} {
  set cone [d_cone $flop]
  set output [[pin_of $flop QN] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [dict exists $cone [[$iterm getInst] getName]]} { lappend loads $iterm }
  }
  puts "eco: [$flop getName] has [dict size $cone] cells in its D cone"
  return $loads
}

# the slack at a pin over every scene, or none
proc pin_slack {pin kind} {
  set paths [find_timing_paths -through [get_pins $pin] -path_delay $kind -sort_by_slack]
  if {[llength $paths] == 0} { return "-" }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# the registers whose value a zero-length frame forces, the status to OK and the first page to a hit
set forced {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend forced [inst_named "u_key_check.check_status\\\[$bit\\\]\$"]
}
set hit_flop [inst_named "u_xlate.first_hit\$"]
lappend forced $hit_flop

# slack of release 1.2 at each point where the change could go
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach flop $forced {
  set name [$flop getName]
  puts "eco: before, $name D setup [pin_slack $name/D max] hold [pin_slack $name/D min]"
  foreach iterm [[[pin_of $flop QN] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    puts "eco: before, $name load [pin_name $iterm] setup [pin_slack [pin_name $iterm] max]"
  }
}

# the zero detect reads D1, the stage that loads the forced registers
set length_bits {}
for {set bit 0} {$bit < 13} {incr bit} {
  set flop [inst_named "u_decide.stage_length\\\[3\\\]\\\[$bit\\\]\$"]
  dict set length_bits $bit [[pin_of $flop QN] getNet]
}
set valid_flop [inst_named "u_decide.stage_valid\\\[3\\\]\$"]
set not_valid [[pin_of $valid_flop QN] getNet]

proc bit_driver {bit} { return [driver_of [dict get $::length_bits $bit]] }

# any bit set, on pairs of the inverted length bits
set pair_nets {}
foreach {first second} {1 7 8 11 3 5 4 9 0 10 6 12} {
  set net [new_net eco_length_any_${first}_$second]
  set spare [nearest_spare NAND2x1_ASAP7_75t_L [list [bit_driver $first] [bit_driver $second]]]
  use_spare $spare [list A [dict get $length_bits $first] B [dict get $length_bits $second] Y $net]
  lappend pair_nets $net
}

# none set in four bits, then any set in the low and high groups
set quad_nets {}
foreach {first second} $pair_nets {
  set net [new_net eco_length_none_[llength $quad_nets]]
  set spare [nearest_spare NOR2x1_ASAP7_75t_L [list [driver_of $first] [driver_of $second]]]
  use_spare $spare [list A $first B $second Y $net]
  lappend quad_nets $net
}
lassign $quad_nets none_a none_b none_c
set any_low [new_net eco_length_any_low]
set spare [nearest_spare NAND2x1_ASAP7_75t_L [list [driver_of $none_a] [bit_driver 2]]]
use_spare $spare [list A $none_a B [dict get $length_bits 2] Y $any_low]
set any_high [new_net eco_length_any_high]
set spare [nearest_spare NAND2x1_ASAP7_75t_L [list [driver_of $none_b] [driver_of $none_c]]]
use_spare $spare [list A $none_b B $none_c Y $any_high]

# the frame at D1 is not a valid zero-length frame: it is absent, or a length bit is set
set absent_or_low [new_net eco_absent_or_low]
set spare [nearest_spare AO21x1_ASAP7_75t_L [list $valid_flop [driver_of $any_low]]]
use_spare $spare [list A1 $not_valid A2 $not_valid B $any_low Y $absent_or_low]
set keep [new_net eco_keep_status]
set spare [nearest_spare AO22x1_ASAP7_75t_L [list [driver_of $absent_or_low] [driver_of $any_high]]]
use_spare $spare [list A1 $absent_or_low A2 $absent_or_low B1 $any_high B2 $any_high Y $keep]

# the forcing gate of each register, from the spare group nearest to the register and its input
set status_gates {}
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [lindex $forced $bit]
  dict set status_gates $bit [nearest_spare OA21x2_ASAP7_75t_L [list $flop [driver_of [[pin_of $flop D] getNet]]]]
}
set hit_gate [nearest_spare AO21x1_ASAP7_75t_L [list $hit_flop [driver_of [[pin_of $hit_flop D] getNet]]]]

# the keep signal buffered apart for the status bit far to the east and for the rest
set east_bit 0
for {set bit 1} {$bit < 4} {incr bit} {
  if {[lindex [centre [lindex $forced $bit]] 0] > [lindex [centre [lindex $forced $east_bit]] 0]} { set east_bit $bit }
}
set keep_east [new_net eco_keep_status_east]
set keep_west [new_net eco_keep_status_west]
set west_gates {}
for {set bit 0} {$bit < 4} {incr bit} {
  if {$bit != $east_bit} { lappend west_gates [$block findInst [dict get $status_gates $bit]] }
}
set spare [nearest_spare BUFx2_ASAP7_75t_L [list [$block findInst [dict get $status_gates $east_bit]]]]
use_spare $spare [list A $keep Y $keep_east]
set west_buffer [nearest_spare BUFx2_ASAP7_75t_L [concat $west_gates [list [$block findInst $hit_gate]]]]
use_spare $west_buffer [list A $keep Y $keep_west]
set zero [new_net eco_zero_length]
set spare [nearest_spare INVx2_ASAP7_75t_L [list [$block findInst $hit_gate]]]
use_spare $spare [list A $keep_west Y $zero]

# each forced register keeps its own D cone, hold path included, and takes the gate at its D pin
proc force_at_d {flop gate kind net_name} {
  foreach iterm [hold_path $flop] {
    puts "eco: [pin_name $iterm] holds [$flop getName] and stays on [[$iterm getNet] getName]"
  }
  set d_pin [pin_of $flop D]
  set held [$d_pin getNet]
  set forced_net [new_net $net_name]
  touch $held
  $d_pin disconnect
  $d_pin connect $forced_net
  if {$kind eq "clear"} {
    use_spare $gate [list A1 $held A2 $held B [dict get $::keep_nets $flop] Y $forced_net]
  } else {
    use_spare $gate [list A1 $::zero A2 $::zero B $held Y $forced_net]
  }
  puts "eco: [$flop getName] D from $gate on [$forced_net getName], was [$held getName]"
}
set keep_nets [dict create]
for {set bit 0} {$bit < 4} {incr bit} {
  dict set keep_nets [lindex $forced $bit] [expr {$bit == $east_bit ? $keep_east : $keep_west}]
  force_at_d [lindex $forced $bit] [dict get $status_gates $bit] clear eco_check_status_d_$bit
}
force_at_d $hit_flop $hit_gate set eco_first_hit_d

# metal revision 0x02: bit 0 moves to its spare low tie, bit 1 to its spare high tie
foreach {bit tie} {0 g_high 1 g_low} {
  set old_tie [inst_named "u_csr.u_revision.g_bit\\\[$bit\\\].$tie.u_tie"]
  set old_net [[$old_tie getFirstOutput] getNet]
  set spare [$block findInst spare_revision_$bit]
  set spare_net [[$spare getFirstOutput] getNet]
  set held [$spare_net isDoNotTouch]
  $old_net setDoNotTouch 0
  $spare_net setDoNotTouch 0
  foreach iterm [$old_net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $spare_net
  }
  $spare_net setDoNotTouch $held
  touch $old_net
  touch $spare_net
  lappend used spare_revision_$bit
  puts "eco: ID bit $bit moved from [$old_tie getName] to spare_revision_$bit"
}

# a damaged copy for the equivalence proof to reject: first_hit's own hold path moved to the net
# that carries the change
if {[info exists ::env(ECO_BREAK)]} {
  if {$::env(ECO_BREAK) ne "hold_path"} { error "eco: unknown damage $::env(ECO_BREAK)" }
  foreach iterm [hold_path $hit_flop] {
    puts "eco: damaged, [pin_name $iterm] moved to [$zero getName]"
    $iterm disconnect
    $iterm connect $zero
  }
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.v
  exit
}

puts "eco: spare cells used: [llength $used]"
set report [open $build/6_final_spares.txt w]
foreach name $used {
  puts "eco: spare $name"
  puts $report $name
}
close $report
puts "eco: nets cut or joined: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts "eco: net $name" }

# the router may move wires of other nets to reach the new pins: their length and vias are kept to
# name them afterwards
proc wire_figures {} {
  set figures [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $::touched [$net getName]]} continue
    dict set figures [$net getName] [list [$wire getLength] [$wire count]]
  }
  return $figures
}
set untouched [wire_figures]

# wires of the touched nets only; the router is told the rest is done
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $build/6_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

set moved {}
dict for {name figures} [wire_figures] {
  if {[dict get $untouched $name] ne $figures} { lappend moved $name }
}
set report [open $build/6_final_moved.txt w]
foreach name $moved {
  puts "eco: the router also moved net $name"
  puts $report $name
}
close $report
puts "eco: nets moved by the router beside the change: [llength $moved]"

set faults [check_wiring]
if {$faults > 0} {
  error "eco: check_wiring found $faults faults"
}
drt::check_drc -output_file $build/6_final_drc.rpt

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach scene_mode $modes {
  set_mode $scene_mode
  puts "eco: $scene_mode"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
set_mode func
foreach flop $forced {
  set name [$flop getName]
  puts "eco: after, $name D setup [pin_slack $name/D max] hold [pin_slack $name/D min]"
  foreach iterm [[[pin_of $flop QN] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    puts "eco: after, $name load [pin_name $iterm] setup [pin_slack [pin_name $iterm] max]"
  }
}
foreach flop $forced {
  report_checks -to [get_pins [$flop getName]/D] -digits 1
}
report_checks -through [get_nets eco_keep_status] -digits 1
report_checks -path_delay min -through [get_nets eco_keep_status] -digits 1

save_stage 6_final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.v
