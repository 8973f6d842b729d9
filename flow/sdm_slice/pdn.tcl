source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
load_stage 2_floorplan
read_constraints

proc strap_options {strap} {
  concat {*}[lmap {key value} $strap { list -$key $value }]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 and M7 carry no straps, so that the spines keep their M6 tracks for the table and result
# buses and the pass-through keeps M7 over the tiles. The M5 straps reach the M8 mesh through
# via stacks. Cut pitches above M5 keep the deck's cut spacing (V6 and V7 0.045 um, V8 0.057
# um), which the default via arrays break.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid core -layer M8 {*}[strap_options $m8_strap]
add_pdn_stripe -grid core -layer M9 {*}[strap_options $m9_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tile's supply pins are its M6 straps, and each crossing with an M9 strap of its net gets
# a stack through M7 and M8.
define_pdn_grid -name tile -macro -cells {^sdm_tile$} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M9} -cut_pitch 0.114

# TABLE MACROS
# The macro's supply pins cross it on M4. Straps of its own on M5 join them to the M8 mesh.
define_pdn_grid -name table -macro -cells {^fakeregfile_128x64$} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid table -layer M5 {*}[strap_options $macro_m5_strap]
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M8} -cut_pitch 0.078

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
