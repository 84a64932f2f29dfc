source flow/setup.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

set database $::env(ENDPOINTS_DB)
set constraints $::env(ENDPOINTS_SDC)
set table $::env(ENDPOINTS_TABLE)

read_db $database
read_sdc $constraints
source $platform/setRC.tcl
estimate_parasitics -placement

# worst setup path to every endpoint of each fast clock, for each launching clock
set limit 1000000
set out [open $table.part w]
puts $out "clock\tperiod_ps\tendpoint\tkind\tlaunch\tcapture\tedge_ps\tslack_ps\tstartpoint"
set total 0
foreach name {rx_clk host_clk} {
  set clock [get_clocks $name]
  set period [get_property $clock period]
  foreach launch [all_clocks] {
    set paths [find_timing_paths -from $launch -to $clock -path_delay max \
      -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] >= $limit} {
      error "$name: more than $limit endpoints, the list is cut"
    }
    foreach path $paths {
      if {[$path is_path_delay]} {
        set kind max_delay
      } elseif {[$path is_output_delay]} {
        set kind output
      } elseif {[$path is_gated_clock]} {
        set kind gating
      } elseif {[$path is_check]} {
        set kind check
      } else {
        set kind other
      }
      set capture [$path target_clk]
      puts $out [format "%s\t%.1f\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%s" $name $period \
        [get_full_name [$path pin]] $kind [get_name $launch] \
        [expr {$capture eq "NULL" ? "none" : [get_name $capture]}] \
        [expr {[$path target_clk_time] * 1e12}] [expr {[$path slack] * 1e12}] \
        [get_full_name [$path startpoint]]]
      incr total
    }
  }
}
puts $out "# end $total"
close $out
file rename -force $table.part $table
