source flow/setup.tcl
load_stage 2_1_scan

# a first spread, by wire length alone, that the chains are stitched from
global_placement -density $density -skip_io

save_stage 2_2_global
