proc pin_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

source flow/straps.tcl
set strap_edges [edge_straps]

proc fixed_pin {name x edge} {
  set y [expr {$edge eq "bottom" ? 0 : $::height}]
  place_pin -pin_name $name -layer $::pin_layer_along -location [list [clear_of_straps $x $edge] $y] -force_to_die_boundary
}

set margin [expr {2 * $halo}]
set west_low [expr {2 * $key_height + $row_gap + $margin}]
set west_high [expr {$height - $translation_height - $margin}]
set gap_low [expr {$key_end + $margin}]
set gap_high [expr {$parking_start - $margin}]
set gap_middle [expr {($gap_low + $gap_high) / 2}]
set east_middle [expr {$fifo_x + $fifo_width + $east_room / 2}]

# clocks, each below its controller's planned place
fixed_pin rx_clk $gap_middle bottom
fixed_pin scan_clk [expr {$gap_middle + 2}] bottom
fixed_pin reg_clk [expr {$gap_middle + 4}] bottom
fixed_pin host_clk $east_middle bottom

# resets beside the clocks of their own domains
fixed_pin rx_rst_n [expr {$gap_middle - 2}] bottom
fixed_pin reg_rst_n [expr {$gap_middle + 6}] bottom
fixed_pin host_rst_n [expr {$east_middle + 2}] bottom

# ingress stream, west, between the macro walls
set_io_pin_constraint -pin_names [pin_names s_axis_*] -region left:$west_low-$west_high

# translation agent and completions, north, between the translation cache and the fault queue's far side
set_io_pin_constraint -pin_names [concat [pin_names xlt_*] [pin_names cpl_*]] \
  -region top:[expr {$translation_end + $margin}]-[expr {$fault_end - $margin}]

# host write master, east
set_io_pin_constraint -pin_names [pin_names m_axi_*] -region right:*

# register port and test control, south, in the gap between key cache and parking buffer
set_io_pin_constraint -pin_names [concat [pin_names csr_*] [pin_names {test_mode test_se test_trig_*}]] \
  -region bottom:$gap_low-$gap_high

# scan chain ends, south, in pairs spread along the edge outside the gap, so that each chain, stitched
# later in a strip of the core, starts and ends at neighbouring pins
set scan_ports [pin_names test_si*]
set span [expr {$width - 2 * $margin - ($gap_high - $gap_low)}]
set step [expr {$span / [llength $scan_ports]}]
set x [expr {$margin + $step / 2}]
foreach input $scan_ports {
  if {$x > $gap_low && $x < $gap_high} {
    set x [expr {$x + $gap_high - $gap_low}]
  }
  fixed_pin $input $x bottom
  fixed_pin [string map {test_si test_so} $input] [expr {$x + 1}] bottom
  set x [expr {$x + $step}]
}

set excluded {}
dict for {edge intervals} $strap_edges {
  foreach {low high} $intervals {
    lappend excluded -exclude $edge:[format %.3f $low]-[format %.3f $high]
  }
}
puts "pins: [expr {[llength $excluded] / 2}] stretches of the north and south edges kept clear of straps"
place_pins -hor_layers $pin_layer_across -ver_layers $pin_layer_along -min_distance $pin_spacing -min_distance_in_tracks \
  {*}$excluded
