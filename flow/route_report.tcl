source flow/settings.tcl
set stage_corners $corners
set ::clock_tree_built 1
source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
load_scenes $stage $modes
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source flow/budgets.tcl
budgets_on_wires $modes

# worst and total slack of each scene, setup at the slow corner and hold at both
set report [open $build/${stage}_timing.tsv w]
puts $report "scene\tcheck\twns_ps\ttns_ps\tfailing"
foreach scene_mode $modes {
  foreach stage_corner $stage_corners {
    set scene ${scene_mode}_$stage_corner
    foreach {check delay} {setup max hold min} {
      set wns 0.0
      set tns 0.0
      set failing 0
      foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set wns [expr {min($wns, $slack)}]
        set tns [expr {$tns + $slack}]
        incr failing
      }
      puts $report [format "%s\t%s\t%.1f\t%.1f\t%d" $scene $check $wns $tns $failing]
    }
  }
}
close $report

# worst paths and untimed ends of each mode
foreach scene_mode $modes {
  set_mode $scene_mode
  report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 1 > $build/${stage}_paths_${scene_mode}.txt
  report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 1 >> $build/${stage}_paths_${scene_mode}.txt
  check_setup -verbose -unconstrained_endpoints > $build/${stage}_unconstrained_${scene_mode}.txt
}
report_clock_skew -digits 1 > $build/${stage}_clocks.txt
report_clock_latency -digits 1 >> $build/${stage}_clocks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_design_rules.txt

# inputs that reach no cell, which the timer lists among the untimed ends
set report [open $build/${stage}_unused_inputs.txt w]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    puts $report [$bterm getName]
  }
}
close $report
