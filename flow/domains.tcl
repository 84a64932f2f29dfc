# each domain's flops are found by walking its clock from the controller or mux output through
# buffers, inverters and clock gates
proc domain_flops {root} {
  set found {}
  set nets [list [[[[ord::get_db_block] findInst $root] getFirstOutput] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFFH|SDFH)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
