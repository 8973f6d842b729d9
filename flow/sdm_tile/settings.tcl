# FLOORPLAN
# The outline keeps the plan's height of 54 um, on which the top stacks its rows and spines,
# and takes its width from the first synthesis: 2,529 um2 of cells (18,332 cells, 2,280 flops)
# and 21 um2 of taps, and the scan swap adds 0.073 um2 a flop (166 um2). The 2,716 um2 at 56%
# need a core of 4,850 um2, which is 196 rows (52.92 um) by 1,698 sites (91.69 um). With the
# margins below, the die is 92.77 x 54.00 um.
set site asap7sc7p5t
set die_rows 200
set die_sites 1718
# The core keeps 0.54 um from the die edge on every side. Pins reach 0.084 um into the die,
# and the margin keeps the M5 straps and the cell rails, which end at the core, clear of them
# and of the top's wires at the tile's edge.
set core_margin_rows 2
set core_margin_sites 10

# Every port is on the long south edge, which faces the tile's spine. Pins need a vertical
# layer there, and M3 and M5 give 2,580 and 1,930 tracks for the 762 ports.
set pin_edge bottom
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4}

# Taps stand 25 um apart, staggered over alternate rows, and a tap closes every row. No cell is
# then more than 25 um from a tap of its own row and 12.5 um from one in the row beside it,
# inside the kit's 30 um.
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# POWER GRID
# M1 and M2 follow the cells' rails (0.018 um, every row pair), and M5 and M6 straps carry
# their current to the M6 straps, which are the tile's supply pins. The top joins them from M7.
# The 5.4 um pitch of both strap layers keeps the static drop well inside the tile's 1%: at
# 46 mW (TT, placed, inputs toggling at 0.2, no clock tree) a rail between two M5 straps drops
# 0.8 mV and an M5 strap between two M6 straps 1.1 mV, about 0.3% of 0.7 V. This is an estimate
# by hand, and sign-off's drop run decides.
# Widths, spacings and offsets are those of the platform's own M1-M2-M5-M6 grid.
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set supply_pin_layer M6

# PLACEMENT
# The cells take 59% of the core once the ports have buffers. A target density of 0.65 spreads
# them over the whole core and leaves local room for the clock tree and hold buffers.
set place_density 0.65
# Placement also spreads cells where routes would crowd, aiming the routes at 60% of the
# tracks. Placed for timing alone, the middle of the core left 14 gcell edges over global
# routing's reserve (vertical, x 43 to 58 um, y 16 to 21 um). Aimed at 80% and 75%, single
# edges were still one track over, where the critical nets, clocks among them, went first.
set place_routability_target 0.6

# Repair before the clock tree aims 30 ps past the ideal clock. A port's budget starts at the
# late arrival of one reference register and ends at the early arrival of the capturing one:
# the 5% derates on a tree of about 170 ps take 17 ps, and the capturing register's place
# around the mean up to 20 ps more. Paths between registers share most of their tree and
# lose less.
set place_setup_margin 30
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# CLOCK TREE
# Clock wires are estimated as M5 (19 ohm/um), the middle of the M4 to M6 range on which the
# tree's trunks are routed, in place of the platform's clock figure of 51 ohm/um.
set clock_wire_layer M5
set clock_max_skew 10
# The 48 point-register gates (ICGx1) drive 8 registers of bytes 0 and 1, spread over about
# 15 um, or the 4 registers of byte 2 within 1 um. The tree builder buffers the first kind
# behind the gate and starts the second kind too late to make up for their missing buffer,
# which left byte 2 about 10 ps early at SS. Each gate of 4 registers or fewer gets its own
# buffer, so that every gated branch has the same depth.
set clock_gate_cells ICG*
set gated_branch_registers 4
set gated_branch_buffer BUFx4_ASAP7_75t_L

# Repair after the tree keeps 10 ps of setup for routing. Hold keeps 5 ps, because the tile's
# hold paths read 4 to 6 ps worse in flat timing of the slice than alone.
set cts_setup_margin 10
set hold_margin 5

# ROUTING
# Global routing keeps a quarter of every layer's tracks for what detailed routing needs around
# pins and vias, as the platform does. Detailed routing starts only with no overflow and with
# setup missed by at most route_start_wns, and it is cut after route_time_limit seconds, since
# a route that has not closed by then is not converging and its markers say why.
set global_route_adjustment 0.25
set route_start_wns -10
set route_time_limit 1800
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# FINISH
# Rows are filled with plain filler cells of both flavours, since a gap takes the implant of the
# cells beside it. Decap cells carry M1 shapes that can break spacing to wires that are
# already routed.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# SCAN
set scan_enable scan_en
set scan_chains 2
# A chain covers half the core, about 1,140 flops on 46 x 53 um (0.47 flops a um2). Bands of
# about sqrt(3 / 0.47) = 2.5 um give the shortest snake, and 2.7 um is ten rows.
set scan_band_height 2.7
set scan_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
