lassign $argv out sdc
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count 6

# libraries
# LVT is the base flavour and SLVT serves late paths; RVT is read only for the cells that the
# RTL places by hand and for the port driver of the constraints
set corner SS
foreach flavour {L SL R} {
  set vt [dict get {L LVT SL SLVT R RVT} $flavour]
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${vt}_${corner}_*.lib*]
}
read_liberty [glob $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib \
  $platform/lib/NLDM/fakeram7_128x64.lib $platform/lib/NLDM/fakeregfile_32x46.lib]
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef]

# cells barred
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan swap after the floorplan needs one for every flop
set_dont_use {*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFASR* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# registers
# every register of the RTL keeps its name and place, so that the layout's scan and the equivalence
# check find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top rpe $sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out/stages
write_netlist $out/rpe.v
write_register_record $out/registers.tsv

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
