source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
load_stage $stage
estimate_parasitics -placement

# slack by clock, ideal clocks at this stage
set report [open $build/timing_$mode.txt w]
puts $report "clock\twns_ps\ttns_ps\tfailing"
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set wns 0.0
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set wns [expr {min($wns, $slack)}]
    set tns [expr {$tns + $slack}]
    incr failing
  }
  puts $report [format "%s\t%.1f\t%.1f\t%d" $clock $wns $tns $failing]
}
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/paths_$mode.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/design_rules_$mode.txt

# threshold flavours of the placed cells, taps aside; SLVT may be at most 28% of them
set counts [dict create L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set report [open $build/flavours.txt w]
dict for {flavour count} $counts {
  puts $report [format "%s\t%d\t%.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report
