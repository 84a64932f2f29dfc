add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $strap_m5 strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
lassign $strap_m6 strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset

# M7 straps of one track each, ground on the first kept pattern and power on the second, so that the
# stacks from M6 to M8 stand on kept tracks only
add_pdn_stripe -grid core -layer M7 -width [expr {$m7_pitch / 2}] -spacing [expr {$m7_pitch / 2}] \
  -pitch $strap_m7_pitch -offset [lindex $m7_kept 0]

lassign $strap_top strap_width strap_spacing strap_pitch
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# their supply pins are M4 bars across the whole macro, reached by M5 straps that stay inside its outline
define_pdn_grid -name memories -macro -cells {fakeram.* fakeregfile.*} -halo 0 -voltage_domains CORE
lassign $strap_memory strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid memories -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
