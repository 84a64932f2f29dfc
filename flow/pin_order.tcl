source flow/setup.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
read_db $build/6_final.odb

set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]

# interfaces by port name, the first match wins
set interfaces [concat $port_interfaces {test {test_*} clock {*_clk *_rst_n}}]

# every signal pin, its edge and the centre of its shape
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    lappend shapes {*}[$bpin getBoxes]
  }
  if {[llength $shapes] != 1} {
    error "pin order: $name has [llength $shapes] shapes"
  }
  set box [lindex $shapes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along [expr {-$y}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along [expr {-$x}]
  } else {
    error "pin order: $name stands on no edge of the die"
  }
  set interface ""
  foreach {group patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set interface $group
        break
      }
    }
    if {$interface ne ""} {
      break
    }
  }
  if {$interface eq ""} {
    error "pin order: $name belongs to no interface"
  }
  set rank [lsearch {west north east south} $edge]
  lappend pins [list $rank $along $name [string tolower [$bterm getIoType]] $edge \
    [[$box getTechLayer] getName] $x $y $interface]
}

# clockwise from the south-west corner
set pins [lsort -real -index 1 $pins]
set pins [lsort -integer -index 0 $pins]

set table $build/views/rpe_pins.csv
file mkdir [file dirname $table]
set out [open $table.part w]
puts $out "order,pin,direction,edge,layer,x_um,y_um,interface"
set order 0
foreach pin $pins {
  lassign $pin rank along name direction edge layer x y interface
  puts $out [format "%d,%s,%s,%s,%s,%.3f,%.3f,%s" [incr order] $name $direction $edge $layer $x $y $interface]
}
close $out
file rename -force $table.part $table

# summary by interface
set titles {ingress {s_axis_*} agent {xlt_*, cpl_*} host {m_axi_*} register {csr_*} test {test_*}
  clock {clocks and resets}}
set rows {}
foreach {group patterns} $interfaces {
  set members [lsearch -all -inline -index 8 $pins $group]
  if {![llength $members]} {
    error "pin order: no pin of the $group interface"
  }
  set inputs [llength [lsearch -all -index 3 $members input]]
  set outputs [llength [lsearch -all -index 3 $members output]]
  set edges [lsort -unique [lmap member $members { lindex $member 4 }]]
  set layers [lsort -unique [lmap member $members { lindex $member 5 }]]
  set spans {}
  foreach edge $edges {
    set index [expr {$edge in {west east} ? 7 : 6}]
    set along [lsort -real [lmap member [lsearch -all -inline -index 4 $members $edge] { lindex $member $index }]]
    lappend spans [format "%s %.1f to %.1f" [expr {$index == 7 ? "y" : "x"}] [lindex $along 0] [lindex $along end]]
  }
  lappend rows [list [dict get $titles $group] [llength $members] $inputs $outputs [join $edges ", "] \
    [join $layers ", "] [join $spans ", "]]
}

set clock_rows {}
foreach member [lsort -real -index 6 [lsearch -all -inline -index 8 $pins clock]] {
  lassign $member rank along name direction edge layer x y
  lappend clock_rows [list $name $direction $edge $layer [format "%.3f" $x] [format "%.3f" $y]]
}

proc write_table {out header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  puts $out $rule
  puts $out [string trimright [join [lmap width $widths cell $header { format "%-*s" $width $cell }] " "]]
  puts $out $rule
  foreach row $rows {
    puts $out [string trimright [join [lmap width $widths cell $row { format "%-*s" $width $cell }] " "]]
  }
  puts $out $rule
}

set summary $build/views/rpe_pins.rst
set out [open $summary.part w]
write_table $out {interface pins inputs outputs edge layer "range (um)"} $rows
puts $out ""
write_table $out {pin direction edge layer "x (um)" "y (um)"} $clock_rows
close $out
file rename -force $summary.part $summary
puts "pin order: [llength $pins] pins in $table"
