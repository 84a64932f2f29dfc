set threads 6

# libraries
set corner SS
set base_flavour L
set flavours {L SL R}
set memories {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_32x46}
set dont_use {*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFASR* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# floorplan
# the outline is frozen at 63% utilization of the frozen RTL's netlist, so port buffers and repair
# change the utilization and never the die
set die_size {371.52 185.76}
set halo 1.0
set pin_channel 6.0
set macro_gap 0.432
set row_gap 2.16
set fifo_gap 12.0
set east_strip 18.0
set width_step 1.728
set height_step 2.16

# reserved M7 tracks
# the top keeps every third M7 track for its own buses; the block uses the other two patterns
set m7_pitch 0.064
set m7_period 0.192
set m7_kept {0.016 0.080}
set m7_reserved 0.144

# pins
# every signal pin stands where release 1.1 put it
set frozen_pins floorplan/pins_release_1_1.def

# power grid
set tap_distance 25
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 2.412 5.4 1.0}
set strap_memory {0.216 0.3 2.16 1.0}
set strap_register_file {0.216 0.3 1.08 0.3}
set landing_memory 1.536
set landing_register_file 0.192
# power of the memories beyond their Liberty views, from the specification's limits
set memory_power_mw {fakeram_256x128 4.0 fakeram_256x64 2.5 fakeram7_128x64 1.5 fakeregfile_32x46 1.0}
set strap_m7_pitch 5.376
set strap_m8 {1.6 1.1 5.4 0.344}
set strap_m9 {1.6 1.1 5.4 1.0}

# routing
set signal_layers M2-M7
set clock_layers M5-M7
set top_layer M7

# scan
# flops of these instances stay plain and off the chains
set scan_exclude {u_occ_rx.* u_occ_host.*}
set scan_flop {DFFHQNx(\d)_ASAP7_75t_(L|SL)}
set scan_twin {SDFHx%s_ASAP7_75t_%s}
set scan_enable test_se
set chain_limit 300
set clock_roots {rx u_occ_rx.u_leg_or host u_occ_host.u_leg_or reg u_reg_mux.u_or}
set synchronizer_stage {*sync*.stage\[*}

# clock controllers and their pins, by domain; scan_clk enters beside the register clock
set controllers {rx {rx_clk u_occ_rx} host {host_clk u_occ_host} reg {reg_clk u_reg_mux}}

# placement
# capture times every fast path of func at full rate, and test_se as well, so placement optimizes in it
set density 0.68
set placement_mode capture
set controller_box 10.0
set channel_density 40
set guide_size {40.0 24.0}

# spare cells
# a group on every point of a square grid that is clear of macros, port bands and controllers, which
# puts most registers within a pitch of one
set spare_pitch 16.0
set spare_clearance 3.0
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_group {NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1 AO21x1_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2 DFFHQNx1_ASAP7_75t_L 1}

# port registers
# the registers next to each interface's ports are held in a band along its edge, so that a port's
# budget is spent on the wire to its pin and not across the core
set port_band 24.0
set port_depth 3
set port_interfaces {ingress {s_axis_*} agent {xlt_* cpl_*} host {m_axi_*} register {csr_*}}
set port_buffer BUFx4f_ASAP7_75t_SL
set port_inset 1.0

# corners
# stages from the clock tree on repair setup at the slow corner and hold at the fast one, in every mode
set corners {SS FF}
set modes {func capture shift}

# clock tree
# SLVT buffers keep the rx_clk tree inside its insertion budget; the tree aims at 40 ps of skew to leave
# room for routing within the 60 ps target
set tree_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set tree_root BUFx16f_ASAP7_75t_SL
set tree_skew 40
set tree_wire_layer M5
set memory_clock_pins {clk wclk rclk}
set memory_clock_buffer BUFx12f_ASAP7_75t_SL

# the tree's drivers are sized up until every clock pin reads under this slew at the slow corner
# in the placement estimate, which reads a few ps under the extracted figure
set tree_sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tree_slew_target 50
set hold_margin 5
# setup repair aims above zero, so that a metal-only change finds some slack on every path
set setup_margin 12

# hold repair
# the delay cells, barred with every other sub-unit cell, are freed from the clock tree on, because
# one of them replaces two or three buffers on a short path
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
# every signal layer keeps a quarter of its capacity in global routing for the detailed router
set route_adjustment 0.25
set route_iterations 64
# each threshold flavour needs fillers of its own, since the rows take the implant of their neighbours
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
