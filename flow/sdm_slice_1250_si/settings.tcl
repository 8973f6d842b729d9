# Release 2.1 keeps release 2.0's floorplan, fences, grid, pins, scan chains, clock structure and
# stage settings, and adds only the rules for crosstalk below. With every rule below off, the
# release 2.1 flow gives release 2.0's final DEF exactly.
source $::env(FLOW_DIR)/../sdm_slice_1250/settings.tcl

# ROUTED HOLD REPAIR
# On release 2.0's routed top, 30 ends missed hold at FF once the neighbours' term was on: the
# register port's inputs, the table macros' write and read controls, and a few scan inputs of the
# centre. After routing, release 2.1 times the top with the term on and repairs hold on the nets
# of the paths to the ends that miss the 5 ps margin, and on no other net. It repairs no setup
# (routed_setup_margin lies far below any slack).
set routed_repair 1
set routed_crosstalk_term 1
set cured_ends {.}
set routed_setup_margin -800

# RULES TRIED FOR SETUP
# Each was judged on its own and missed the setup margin by far (runs/release_2_1.rst), and each
# stays off. repair_crosstalk_term has the repairs from the clock tree on see the neighbours'
# term. repeater_distance repeats every longer net after placement, with weak_drivers out of that
# repair, or out of every repair with weak_drivers_everywhere. bus_chains gives every repeater of
# the tile bus trees and their launching registers the bus drive and keeps them from later
# repairs. bus_spacing keeps a free track beside every bus net on every layer.
set repair_crosstalk_term 0
set repeater_distance 0
set weak_drivers {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_* BUFx6f_* INVx1_* INVx2_* INVx3_* INVx4_* INVx5_* INVx6_*}
set weak_drivers_everywhere 0
set bus_chains 0
set bus_repeater_cell BUFx8_ASAP7_75t_L
set bus_inverter_cell INVx8_ASAP7_75t_L
set bus_launch_drive 4
set bus_spacing 0
set bus_spacing_rule {M2:0.054 M3:0.054 M4:0.072 M5:0.072 M6:0.096 M7:0.096}
