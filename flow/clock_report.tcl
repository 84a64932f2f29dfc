# one corner's libraries, one mode's constraints
set corner_name [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set stage_corners [list $corner_name]
source flow/setup.tcl

# two threads a session, since the sessions of the modes and corners run two at a time
set_thread_count 2

set database $::env(DATABASE)
set output $::env(CLOCK_REPORT)
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set damage [expr {[info exists ::env(CLOCK_DAMAGE)] ? $::env(CLOCK_DAMAGE) : ""}]
file mkdir [file dirname $output]

# every standard-cell library of the session's corner
foreach library [get_libs *] {
  set name [get_name $library]
  if {[string match asap7sc7p5t_* $name] && ![string match *_${corner_name}_* $name]} {
    error "clock report: library $name loaded for corner $corner_name"
  }
}

read_db $database

# a scratch copy of the constraints without the clock slew limit, to see the check fail
if {$damage eq "slew_limit"} {
  set scratch [file dirname $output]/constraints
  file delete -force $scratch
  file copy $constraints $scratch
  set file [open $scratch/clocks.sdc]
  set text [regsub -all -line {^set_max_transition .*$} [read $file] ""]
  close $file
  set file [open $scratch/clocks.sdc w]
  puts -nonewline $file $text
  close $file
  set constraints $scratch
}

# clock slew limits
# the timer has no query for a clock's transition limit, so each set_max_transition of the constraints
# is recorded on its way to the timer
set clock_limits [dict create]
rename ::set_max_transition ::timer_set_max_transition
proc ::set_max_transition {args} {
  set flags {}
  set words {}
  foreach word $args {
    if {$word in {-clock_path -data_path -rise -fall}} {
      lappend flags $word
    } else {
      lappend words $word
    }
  }
  lassign $words value objects
  if {"-data_path" ni $flags} {
    foreach object $objects {
      if {[catch {get_property $object period}]} {
        set object [get_clocks -quiet $object]
      }
      foreach clock $object {
        set name [get_name $clock]
        if {![dict exists $::clock_limits $name] || $value < [dict get $::clock_limits $name]} {
          dict set ::clock_limits $name $value
        }
      }
    }
  }
  uplevel 1 [list ::timer_set_max_transition {*}$args]
}
read_sdc $constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# parasitics
# a routed database is extracted, earlier ones are estimated from placement as the tree step does
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $output].spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics extracted
} else {
  set_wire_rc -clock -layer $tree_wire_layer
  estimate_parasitics -placement
  set parasitics placement
}

# clock trees below the controllers and the register clock mux
# each sink keeps its domain and the parity of the inverters above it; a memory's clock pins count
# as sinks even where its model gives them no clock-to-output arc (the register file's wclk)
set sinks [dict create]
set loads {}
set tree_cells 0
foreach {domain root} $clock_roots {
  set pending [list [list [get_pins $root/Y] 0]]
  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] driver parity
    set pending [lrange $pending 1 end]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set inst [get_cells -of_objects $pin]
      if {[get_property $inst is_buffer] || [get_property $inst is_inverter] || [get_property $inst is_clock_gate]} {
        incr tree_cells
        set next [expr {$parity ^ [get_property $inst is_inverter]}]
        foreach next_driver [get_pins -of_objects $inst -filter "direction==output"] {
          lappend pending [list $next_driver $next]
        }
      } elseif {[get_property $inst is_macro] || [get_property $inst is_memory] || [get_property $pin is_register_clock]} {
        set name [get_full_name $pin]
        if {[dict exists $sinks $name]} {
          error "clock report: $name lies below two clock roots"
        }
        set kind [expr {[get_property $inst is_macro] || [get_property $inst is_memory] ? "memory" : "flop"}]
        dict set sinks $name [list $domain $kind $parity [get_property $inst ref_name] $pin]
      } else {
        lappend loads [list $domain [get_full_name $pin] [get_property $inst ref_name]]
      }
    }
  }
}

# register clock pins outside the three trees, such as the controllers' own flops
foreach pin [get_pins -hierarchical -filter "is_register_clock==true"] {
  set name [get_full_name $pin]
  if {![dict exists $sinks $name]} {
    set inst [get_cells -of_objects $pin]
    set kind [expr {[get_property $inst is_macro] || [get_property $inst is_memory] ? "memory" : "flop"}]
    dict set sinks $name [list none $kind 0 [get_property $inst ref_name] $pin]
  }
}

# heavier loads on two leaf nets of each tree, to see the check fail
if {$damage eq "leaf_load"} {
  set leaf_nets [dict create]
  dict for {name sink} $sinks {
    lassign $sink domain kind parity cell pin
    set net [get_full_name [get_nets -of_objects $pin]]
    if {$domain ne "none" && $kind eq "flop" && [regexp {^[A-Za-z0-9_.]+$} $net]} {
      dict lappend leaf_nets $domain $net
    }
  }
  set scratch [file dirname $output]/leaf_load.sdc
  set file [open $scratch w]
  dict for {domain nets} $leaf_nets {
    foreach net [lrange [lsort -unique $nets] 0 1] {
      puts $file "set_load 300 \[get_nets $net\]"
    }
  }
  close $file
  read_sdc $scratch
}

# source edge times at the clock ports
set edge_times [dict create]
foreach clock [all_clocks] {
  set port [get_property $clock sources]
  foreach {edge early late} {rise arrival_min_rise arrival_max_rise fall arrival_min_fall arrival_max_fall} {
    dict set edge_times [get_name $clock] $edge [list [get_property $port $early] [get_property $port $late]]
  }
}

proc format_time {value} {
  if {$value eq "" || [string match *INF* $value] || abs($value) > 1e20} { return "-" }
  format %.2f $value
}

set file [open $output w]
puts $file "\[session\]"
puts $file "database\t$database"
puts $file "mode\t$mode"
puts $file "corner\t$corner_name"
puts $file "parasitics\t$parasitics"
puts $file "libraries\t[llength [get_libs *]]"
puts $file "tree_cells\t$tree_cells"
puts $file "damage\t[expr {$damage eq {} ? {none} : $damage}]"

puts $file "\[limits\]"
puts $file "clock\tmax_transition_ps"
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  puts $file "$clock\t[expr {[dict exists $clock_limits $clock] ? [dict get $clock_limits $clock] : {none}}]"
}

# latency is the arrival at the sink less the time of the source edge at the port, taken from the
# edge that the sink's own edge comes from through the inverters above it
puts $file "\[sinks\]"
puts $file "domain\tkind\tpin\tcell\tclock\tedge\tearly_ps\tlate_ps"
foreach name [lsort [dict keys $sinks]] {
  lassign [dict get $sinks $name] domain kind parity cell pin
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
  set edge [expr {[regexp {^(DFFL|DLL)} $cell] ? "fall" : "rise"}]
  set source_edge [expr {$parity ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
  if {[llength $clocks] != 1} {
    puts $file "$domain\t$kind\t$name\t$cell\t[expr {[llength $clocks] ? [join $clocks ,] : {none}}]\t$edge\t-\t-"
    continue
  }
  set clock [lindex $clocks 0]
  lassign [dict get $edge_times $clock $source_edge] source_early source_late
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  puts $file "$domain\t$kind\t$name\t$cell\t$clock\t$edge\t[format_time [expr {$early - $source_early}]]\t[format_time [expr {$late - $source_late}]]"
}

puts $file "\[loads\]"
puts $file "domain\tpin\tcell"
foreach load $loads {
  puts $file [join $load "\t"]
}

# clock network: every pin that a clock reaches from its port, through buffers, inverters, gates
# and muxes, down to the clock pins of the flops and memories
puts $file "\[slews\]"
puts $file "pin\tcell\tclocks\tslew_ps\tlimit_ps"
set network {}
set pending {}
foreach clock [all_clocks] {
  set port [get_property $clock sources]
  lappend network [list $port port]
  lappend pending $port
}
set seen [dict create]
while {[llength $pending]} {
  set driver [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
  dict set seen [get_full_name $net] 1
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input" || ![llength [get_property $pin clocks]]} continue
    set inst [get_cells -of_objects $pin]
    lappend network [list $pin [get_property $inst ref_name]]
    if {[get_property $inst is_clock_gate] || !([get_property $inst is_sequential] || [get_property $inst is_macro] || [get_property $inst is_memory])} {
      foreach next_driver [get_pins -of_objects $inst -filter "direction==output"] {
        if {[llength [get_property $next_driver clocks]] && ![dict exists $seen [get_full_name $next_driver]]} {
          dict set seen [get_full_name $next_driver] 1
          lappend network [list $next_driver [get_property $inst ref_name]]
          lappend pending $next_driver
        }
      }
    }
  }
}
foreach entry $network {
  lassign $entry pin cell
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
  set limit none
  foreach clock $clocks {
    if {[dict exists $clock_limits $clock] && ($limit eq "none" || [dict get $clock_limits $clock] < $limit)} {
      set limit [dict get $clock_limits $clock]
    }
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  puts $file "[get_full_name $pin]\t$cell\t[join $clocks ,]\t[format_time $slew]\t$limit"
}
puts $file "\[end\]"
close $file
puts "clock report: [dict size $sinks] register clock pins, [llength $network] clock pins, $parasitics parasitics, written to $output"
