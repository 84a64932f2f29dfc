# signal pins
# every signal pin keeps the shape, layer and place of release 1.1, read from the frozen pin file; the
# port bands are held by the pin check
set tech [ord::get_db_tech]
set stream [open $frozen_pins]
set lines [split [read $stream] "\n"]
close $stream

set frozen [dict create]
set name ""
foreach line $lines {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $line -> x1 y1 x2 y2]} {
    set die [$block getDieArea]
    if {[list $x1 $y1 $x2 $y2] ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
      error "pins: the frozen die is $x1 $y1 $x2 $y2, the floorplan's [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    }
  } elseif {[regexp {^\s+- (\S+) \+ NET \S+ .*\+ USE (\w+)$} $line -> name use]} {
    set shapes {}
    if {$use in {POWER GROUND}} {
      set name ""
    }
  } elseif {$name ne "" && [regexp {^\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $line -> layer x1 y1 x2 y2]} {
    lappend shapes [list $layer $x1 $y1 $x2 $y2]
  } elseif {$name ne "" && [regexp {^\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} $line -> status x y]} {
    if {[llength $shapes] != 1} {
      error "pins: frozen pin $name has [llength $shapes] shapes"
    }
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    dict set frozen $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $status]
    set name ""
  }
}

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $frozen $name]} {
    error "pins: port $name is not in the frozen pin file"
  }
  lassign [dict get $frozen $name] layer x1 y1 x2 y2 status
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus [string map {FIXED FIRM} $status]
  dict unset frozen $name
  incr placed
}
if {[dict size $frozen]} {
  error "pins: the frozen pin file holds [dict size $frozen] pins that the netlist lacks, such as [lindex [dict keys $frozen] 0]"
}
puts "pins: $placed signal pins placed from the frozen pin file"
