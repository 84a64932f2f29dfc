source flow/setup.tcl
load_stage 2_1_scan

# a first spread, by wire length alone, that the chains are stitched from
source flow/guides.tcl
guide_datapath
set channels [hold_channels]
global_placement -density $density -skip_io
release_channels $channels

save_stage 2_2_global
