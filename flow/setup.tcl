source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
file mkdir $build

set_thread_count $threads

# libraries
# the stages up to placement time the slow corner alone, and later stages name their corners in
# stage_corners before sourcing this file
if {![info exists stage_corners]} { set stage_corners [list $corner] }
set corner_libraries [dict create]
foreach stage_corner $stage_corners {
  foreach flavour $flavours {
    set vt [dict get {L LVT SL SLVT R RVT} $flavour]
    # the kit has two releases of the fast RVT SIMPLE library under one library name, and the older
    # one, like the other corners', is read
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${stage_corner}_*.lib*]] 0]
      read_liberty $file
      dict lappend corner_libraries $stage_corner $file
    }
  }
}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
  foreach stage_corner $stage_corners {
    dict lappend corner_libraries $stage_corner $platform/lib/NLDM/$memory.lib
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

proc load_stage {name {stage_mode ""}} {
  global build mode platform dont_use signal_layers clock_layers
  if {$stage_mode ne ""} { set mode $stage_mode }
  read_db $build/$name.odb
  read_sdc constraints/$mode.sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# every mode at every corner of the stage, each mode with its own constraints
proc load_scenes {name modes} {
  global build platform dont_use signal_layers clock_layers stage_corners corner_libraries
  read_db $build/$name.odb
  foreach scene_mode $modes {
    read_sdc -mode $scene_mode constraints/$scene_mode.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $scene_mode
      set_propagated_clock [all_clocks]
    }
  }
  foreach scene_mode $modes {
    foreach stage_corner $stage_corners {
      define_scene ${scene_mode}_$stage_corner -mode $scene_mode -liberty [dict get $corner_libraries $stage_corner]
    }
  }
  source $platform/setRC.tcl
  set_dont_use $dont_use
  unset_dont_use $::hold_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
