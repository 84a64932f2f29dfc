set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(PICTURE_DEF)

set options {}
if {[info exists ::env(PICTURE_ROUTED)]} {
  # macros and the signal wires on M2 to M7, without the grid
  foreach {control value} {Nets/Power false Nets/Ground false} {
    lappend options -display_option [list $control $value]
  }
  foreach layer {M1 M8 M9 V1 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
} else {
  # macros, regions and the density of the placed cells, without the grid
  foreach {control value} {Nets/Power false Nets/Ground false {Heat Maps/Placement Density} true} {
    lappend options -display_option [list $control $value]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -width 900 {*}$options $::env(PICTURE)
