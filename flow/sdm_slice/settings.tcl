# FLOORPLAN
# The die is an H of tiles, two horizontal spines and a vertical spine, sized from the tile's
# LEF in floorplan.tcl. The spines are 167 rows (45.09 um) tall for the 770 east-west wires at
# any cut of spine A, the channel between rows 2 and 3 is 44 rows (11.88 um) and the channels
# between columns are the widest multiple of the tile step under 12 um.
set site asap7sc7p5t
set spine_rows 167
set channel_rows 44
set channel_limit 12.0
set vertical_spine_width 50.0

# Tile corners sit on a 0.432 um pitch in x, the least common multiple of the M3 (0.036), M5
# (0.048) and site (0.054) pitches, so that the tile's pins land on the top's tracks in both
# orientations. Rows are 0.27 um, and the tile is a whole number of rows tall.
set tile_step_x 0.432

# Macro corners sit on the M4 pitch in y, so that the macro's M4 pins are on track.
set macro_step_y 0.048

# Rows keep 2 rows and 10 sites off every tile and macro, clear of their pin edges.
set halo_x 0.54
set halo_y 0.54

set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# PINS
# West and east pins are on M4 in the spines and the row channel, where no tile lies below
# them. North pins of the register port are on M5 over the vertical spine. The pass-through
# pins are on M7, which is free over the tiles.
set pin_layer_side M4
set pin_layer_register M5
set pin_layer_pass M7
set pass_margin 4.0

# POWER GRID
# Rails on M1 and M2, M5 straps over the rows, and a mesh on M8 and M9 over the whole die. M9
# carries a strap of each net every 5.4 um, so that a 16 um bump lands on two or three straps
# of its net. M8 runs every 10.8 um a net in the spines and channels, and over each tile in the
# bands between the tile's M6 supply pins (tile_m8_strap, placed by pdn.tcl), clear of the
# stacks that join those pins to M9.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m8_strap {width 1.6 spacing 3.8 pitch 10.8 offset 2.0}
set m9_strap {width 1.6 spacing 1.1 pitch 5.4 offset 2.0}
set tile_m8_strap {width 1.6 spacing 3.8 pitch 10.8}
# The table macros draw 5.7 mW each in the drop run (Liberty and 2.5 mW of macro power), so
# their M5 straps are 0.312 um wide and reach M8 through stacks of 4 x 8 cuts on each via
# layer; the core's M5 straps reach M8 through stacks of 1 x 2 cuts.
set macro_m5_strap {width 0.312 spacing 0.768 pitch 2.16 offset 0.9}
set core_stack {columns 1 rows 2}
set macro_stack {columns 4 rows 8}
set supply_pin_layer M9

# FENCES
# The floorplan draws a region for each fence, and placement fills it with the registers of its
# modules and the gates before them, after the scan swap has made the flops anew. The
# pass-through is placed under its pins instead, in a band along the middle of each spine that
# the fences leave free.
set fences {
  input_stage   {u_input_stage}
  output_stage  {u_output_stage}
  pair_a0       {g_pair_a[0]}
  pair_a1       {g_pair_a[1]}
  pair_a2       {g_pair_a[2]}
  pair_a3       {g_pair_a[3]}
  pair_b0       {g_pair_b[0]}
  pair_b1       {g_pair_b[1]}
  pair_b2       {g_pair_b[2]}
  pair_b3       {g_pair_b[3]}
  reduce_a_west {u_reduce_a_west g_point_port[0]}
  reduce_a_east {u_reduce_a_east g_point_port[1]}
  reduce_b_west {u_reduce_b_west g_point_port[2]}
  reduce_b_east {u_reduce_b_east g_point_port[3]}
  centre        {u_transport_stage u_control_line u_quant_stage u_table_stage u_table_write u_reduce_center u_llr_stage}
  north         {u_axi_slave u_config}
}
set stage_end_width 10.0         ;# west end of spine A, east end of spine B
# The spine halves' merges and point ports stand beside the inner columns. At 24 um their
# fences packed the stage 10 merges so densely that the east-west wires beside the vertical
# spine overflowed global routing there; at 36 um the last global route left 2 gcell edges.
set reduce_width 36.0
set pass_band_rows 40            ;# kept for the pass-through and the bus trees along the middle of each spine
set pin_edge_strip 3.0           ;# kept for buffers along the tiles' pin edges
set macro_strip 3.0              ;# kept for hold buffers on the macro inputs

# PLACEMENT
set place_density 0.60
set place_options {-timing_driven}
set repair_area_per_period 20
set repair_effort high
set place_setup_margin 70

# Tile inputs whose nets are split into a tree by spine, then by spine half.
set bus_tree_pins {^(tbl_data|cfg_addr|cfg_wdata|cfg_wstrb)\[}
set bus_trunk_cell BUFx12f_ASAP7_75t_L
set bus_leaf_cell BUFx8_ASAP7_75t_L
# The tree buffers of successive bits step through nine levels, four rows apart, about the
# middle of the spine. With all of them on the middle rows, the bus wires met there and global
# routing overflowed along the spines' middles beside the junctions (374 gcell edges).
set bus_levels 9
set bus_level_rows 4
# The pass-through's inverter after stage A drives its wire over two tile rows to stage B. With
# INVx5 the longest reached stage B with a slew of 320.4 ps, over the 320 ps limit.
set pass_inverter_cell INVx8_ASAP7_75t_L
set reset_inverter_cell INVx3_ASAP7_75t_L
set reset_west_modules {u_input_stage}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# CLOCK TREE
# Clock wires are estimated as M5, as in the tile. The tree is held to 30 ps of skew between
# the tile's registers, which the tile's views give as insertion delay at its clock pin, and
# the top's. Repair keeps 10 ps of setup for routing and 5 ps of hold. It times both corners in
# one session, where the port budgets count from one register near the mean at both corners.
# With no hold margin, one AXI input then missed hold by 1.9 ps with each corner timed alone.
set clock_wire_layer M5
set clock_max_skew 30
set tile_cell sdm_tile
set tile_clock core_clk
set macro_cell fakeregfile_128x64
set macro_read_clock rclk
set cts_setup_margin 10
set hold_margin 5

# Hold repair may use the kit's delay cells, which the pattern for narrow cells bars. With the
# 5% derates on about 330 ps of tree at FF, short paths between registers on different branches
# need 30 to 50 ps, and plain buffers gave 8,331 of them, most on the pass-through and the scan
# chains in the middle of the spines, where global routing then overflowed.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set root_delay_cell BUFx4_ASAP7_75t_L
set root_delay_tolerance 10

# SCAN
set scan_enable scan_en
# Each of the 32 chains runs through one tile chain of 1,140 flops and then about 155 of the
# top's flops. A segment crosses its route in steps of 20 rows, routes within 10 um of each
# other count as equally near, and the last 4 flops of each segment are those nearest to its
# scan_out port.
set scan_chains 32
set tile_scan_chains 2
set scan_step 5.4
set scan_tie 10.0
set scan_tail 4
set lockup_cell DLLx1_ASAP7_75t_L
set scan_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# ROUTING
# Global routing keeps a quarter of M2 and M3 for detailed routing, as in the tile, and 10 to
# 15% of the layers above, where the cells' pins take no tracks. With a quarter kept everywhere,
# the east-west wires beside the vertical spine overflowed by 1 to 4 tracks on gcell edges of
# 15 to 21, in both spines, and with 15% by one track on 37 edges there. Detailed routing is cut
# after route_time_limit seconds.
set global_route_adjustments {M2 0.25 M3 0.25 M4 0.10 M5 0.15 M6 0.10 M7 0.10}

# Detailed routing starts with setup missed by at most 30 ps on global routes. Repair on the
# extracted wires then takes up the rest: in the first routed top it gained 19.5 ps, from -6.2
# ps on global routes to +13.4 ps.
set route_start_wns -30

# Detailed routing may start with a few gcell edges over capacity by one or two tracks. One
# global route left 52, on spine A beside the junction and along the west edge of tiles 6 and 10,
# where two nets pass through gcells with one free vertical track. The detailed router takes up
# such misses, and its own markers stop the step.
set route_overflow_limit 60
set route_time_limit 2400
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# FINISH
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
