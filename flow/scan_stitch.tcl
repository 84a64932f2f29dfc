source flow/setup.tcl
load_stage 2_2_global

set block [ord::get_db_block]

source flow/domains.tcl

set domains [dict create]
foreach {domain root} $clock_roots {
  dict set domains $domain [domain_flops $root]
}

# chains per domain
# every domain gets the chains that its flops need at the limit, and spare scan ports go one by one to
# the domain with the longest chains
set ports [llength [get_ports test_si*]]
set chains [dict create]
dict for {domain flops} $domains {
  dict set chains $domain [expr {max(1, int(ceil([llength $flops] / double($chain_limit))))}]
}
set needed [tcl::mathop::+ {*}[dict values $chains]]
if {$needed > $ports} {
  error "scan: $needed chains needed at $chain_limit flops, but only $ports scan ports"
}
for {set spare [expr {$ports - $needed}]} {$spare > 0} {incr spare -1} {
  set longest ""
  dict for {domain count} $chains {
    set length [expr {double([llength [dict get $domains $domain]]) / $count}]
    if {$longest eq "" || $length > $best} { set longest $domain; set best $length }
  }
  dict incr chains $longest
}

# order by location
# a domain's flops are cut into strips by x, one strip a chain; each chain runs up the strip's west
# half and back down its east half, so both of its ends lie near the south edge and its scan ports
proc order_chains {flops count} {
  set placed [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
  set total [llength $placed]
  set result {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend result [lmap entry [concat $up $down] { lindex $entry 0 }]
  }
  return $result
}

# a chain may not end on a synchronizer stage that feeds the next one, since its output must feed that
# stage alone. The stages of a vector synchronizer are one flattened array (stage[0] to stage[2 * width
# - 1]), so a stage is known by its output reaching the D pin of another stage, through the inverters
# and buffers that synthesis leaves there; names are compared without the escapes of their brackets
proc reaches_stage {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match $::synchronizer_stage [string map {\\ ""} [$inst getName]]]} {
      return 1
    }
    if {$depth > 0 && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_stage [$output getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc feeds_stage {inst} {
  if {![string match $::synchronizer_stage [string map {\\ ""} [$inst getName]]]} {
    return 0
  }
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [reaches_stage [$iterm getNet] 2]} {
      return 1
    }
  }
  return 0
}

proc fix_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![feeds_stage [lindex $chain $index]]} {
      return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
  }
  error "scan: a chain of synchronizer first stages alone"
}

set ordered {}
dict for {domain flops} $domains {
  foreach chain [order_chains $flops [dict get $chains $domain]] {
    lappend ordered [list [lindex [centre [lindex $chain 0]] 0] $domain [fix_end $chain]]
  }
}
set ordered [lsort -integer -index 0 $ordered]

# stitching
# chains take the scan ports in the order of their pins along the south edge; SDFH passes QN, so the
# data inverts at every flop of a chain
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan"]
    $iterm connect $net
  }
  return $net
}

proc remove_dangling {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
  }
}

proc pin_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

set indexes [lsort -command {apply {{a b} {expr {[pin_x test_si\[$a\]] - [pin_x test_si\[$b\]]}}}} \
  [lmap port [get_ports test_si*] { regsub {.*\[(\d+)\]} [get_name $port] {\1} }]]

set report [open $build/chains.tsv w]
puts $report "chain\tdomain\tflops\tfirst\tlast"
foreach index $indexes entry $ordered {
  lassign $entry x domain chain
  set net [[$block findBTerm "test_si\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set port [$block findBTerm "test_so\[$index\]"]
  set old [$port getNet]
  $port connect $net
  remove_dangling $old
  puts $report "$index\t$domain\t[llength $chain]\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
}
close $report

dict for {domain count} $chains {
  puts "scan: $domain [llength [dict get $domains $domain]] flops in $count chains"
}

save_stage 2_3_stitched
