source flow/settings.tcl
set stage_corners $corners
set ::clock_tree_built 1
source flow/setup.tcl
load_scenes eco_base $modes
set_mode func

set block [ord::get_db_block]
set db [ord::get_db]

# release 1.3 in metal: a zero-length frame is neither checked nor translated, and ID reads 0x52504502.
# Only spare cells are used and no cell is added, removed, moved or resized, so the base layers stay
# those of release 1.2 and only signal wires on M1 to M7 change.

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

# a spare cell leaves its group's tie net for the nets given, input by input
set used {}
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

# a load that leads only to scan inputs, directly or through hold buffers
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
  set output [[$inst getFirstOutput] getNet]
  if {$output eq "NULL"} { return 0 }
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} continue
    if {![scan_only $load]} { return 0 }
  }
  return 1
}

# a load that reaches some scan input through buffers
proc reaches_scan {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
  set output [[$inst getFirstOutput] getNet]
  if {$output eq "NULL"} { return 0 }
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && [reaches_scan $load]} { return 1 }
  }
  return 0
}

# the gates in front of a flop's D pin, a few levels deep, which hold its value while its enable is low
proc d_cone {flop depth} {
  set cone [dict create]
  set nets [list [[pin_of $flop D] getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(DFF|SDF|fakeram)} [[$inst getMaster] getName]]} continue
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

# moves every load of a flop's output that the decision reads to a new net, leaving the way to the
# scan input of the next flop of its chain and the flop's own hold path where they were
proc split_loads {flop net new} {
  set cone [d_cone $flop 4]
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[scan_only $iterm]} continue
    if {[dict exists $cone [[$iterm getInst] getName]]} {
      puts "eco: [[$iterm getInst] getName] holds [$flop getName] and stays on [$net getName]"
      continue
    }
    if {[reaches_scan $iterm]} {
      error "eco: [[$iterm getInst] getName] on [$net getName] feeds both logic and a scan input"
    }
    $iterm disconnect
    $iterm connect $new
    incr moved
  }
  touch $net
  touch $new
  puts "eco: [$net getName] keeps its scan load, $moved loads moved to [$new getName]"
  return $moved
}

# length of a frame at D1
set length_bits {}
for {set bit 0} {$bit < 13} {incr bit} {
  set flop [inst_named "u_decide.stage_length\\\[3\\\]\\\[$bit\\\]\$"]
  dict set length_bits $bit [[pin_of $flop QN] getNet]
}

# zero detect on the inverted length bits, any bit set at the pairs and the halves
set any_0 [new_net eco_length_any_1_7]
set any_1 [new_net eco_length_any_8_11]
set any_2 [new_net eco_length_any_3_5]
set any_3 [new_net eco_length_any_4_9]
set any_4 [new_net eco_length_any_0_10]
set any_5 [new_net eco_length_any_6_12]
use_spare spare_12_05_nand2x1_0 [list A [dict get $length_bits 1] B [dict get $length_bits 7] Y $any_0]
use_spare spare_12_05_nand2x1_1 [list A [dict get $length_bits 8] B [dict get $length_bits 11] Y $any_1]
use_spare spare_13_05_nand2x1_0 [list A [dict get $length_bits 3] B [dict get $length_bits 5] Y $any_2]
use_spare spare_13_05_nand2x1_1 [list A [dict get $length_bits 4] B [dict get $length_bits 9] Y $any_3]
use_spare spare_13_06_nand2x1_0 [list A [dict get $length_bits 0] B [dict get $length_bits 10] Y $any_4]
use_spare spare_14_06_nand2x1_0 [list A [dict get $length_bits 6] B [dict get $length_bits 12] Y $any_5]

set none_a [new_net eco_length_none_a]
set none_b [new_net eco_length_none_b]
set none_c [new_net eco_length_none_c]
use_spare spare_12_05_nor2x1_0 [list A $any_0 B $any_1 Y $none_a]
use_spare spare_13_05_nor2x1_0 [list A $any_2 B $any_3 Y $none_b]
use_spare spare_13_06_nor2x1_0 [list A $any_4 B $any_5 Y $none_c]

set any_low [new_net eco_length_any_low]
set any_high [new_net eco_length_any_high]
use_spare spare_11_05_nand2x1_0 [list A $none_a B [dict get $length_bits 2] Y $any_low]
use_spare spare_13_06_nand2x1_1 [list A $none_b B $none_c Y $any_high]

set nonzero [new_net eco_length_nonzero]
use_spare spare_12_05_ao22x1_0 [list A1 $any_low A2 $any_low B1 $any_high B2 $any_high Y $nonzero]

# zero_length register at D2, a spare scan flop on the rx_clk leaf and scan chain of a decision flop
# nearby; its inverting output is the flag itself
set neighbour [inst_named "u_key_check.check_status\\\[1\\\]\$"]
set leaf [[pin_of $neighbour CLK] getNet]
set enable [[pin_of $neighbour SE] getNet]
set chain_in [[pin_of $neighbour SI] getNet]
set zero [new_net eco_zero_length]
[pin_of $neighbour SI] disconnect
touch $chain_in
use_spare spare_13_06_sdfhx1_0 [list CLK $leaf D $nonzero SE $enable SI $chain_in QN $zero]
[pin_of $neighbour SI] connect $zero
puts "eco: zero_length flop spare_13_06_sdfhx1_0 on clock [$leaf getName], scan [$chain_in getName] -> [$neighbour getName]"

# the key check's status reads OK for a zero-length frame: each inverted status bit is forced high
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [inst_named "u_key_check.check_status\\\[$bit\\\]\$"]
  dict set status_flops $bit $flop
}
set gates {0 {spare_13_06_ao21x1_0 AO21} 1 {spare_13_06_ao22x1_0 AO22} 2 {spare_13_07_ao21x1_0 AO21}
  3 {spare_14_07_ao21x1_0 AO21}}
for {set bit 0} {$bit < 4} {incr bit} {
  lassign [dict get $gates $bit] spare kind
  set flop [dict get $status_flops $bit]
  set status [[pin_of $flop QN] getNet]
  set gated [new_net eco_check_status_n_$bit]
  split_loads $flop $status $gated
  if {$kind eq "AO21"} {
    use_spare $spare [list A1 $status A2 $status B $zero Y $gated]
  } else {
    use_spare $spare [list A1 $status A2 $status B1 $zero B2 $zero Y $gated]
  }
}

# the first page reads as found for a zero-length frame: the inverted hit is forced low
set hit_flop [inst_named "u_xlate.first_hit\$"]
set hit [[pin_of $hit_flop QN] getNet]
set not_zero [new_net eco_zero_length_n]
set found [new_net eco_first_hit_n]
split_loads $hit_flop $hit $found
use_spare spare_11_06_invx2_0 [list A $zero Y $not_zero]
use_spare spare_11_06_oa21x2_0 [list A1 $hit A2 $hit B $not_zero Y $found]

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

puts "eco: spare cells used: [llength $used]"
foreach name $used { puts "eco: spare $name" }
puts "eco: nets cut or joined: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts "eco: net $name" }

# wires of the touched nets only; the router is told the rest is done
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $build/6_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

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
report_checks -through [$block findNet eco_zero_length] -digits 1
report_checks -to [get_pins -of_objects [get_cells [$hit_flop getName]] -filter "direction == input"] -digits 1

save_stage 6_final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.v
