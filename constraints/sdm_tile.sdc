# MODE
# Sign-off sets SIGNOFF_MODE to func or shift and holds scan_en there. The flow leaves it unset and
# times the functional clock with scan_en free, so that shift paths get hold repair as well.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CORE CLOCK
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 889
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN ENABLE
if {[info exists ::env(SIGNOFF_MODE)]} {
  if {$mode eq "shift"} {
    # Shift: every scan flop takes SI and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
  } else {
    # Capture: every flop takes D and the point-register clocks follow their write enables.
    set_case_analysis 0 [get_ports scan_en]
  }
}

# PORT ENVIRONMENT
# Inputs are driven by the top's repeaters and outputs load one gate and a short wire in the spine.
# The timing view for the top is written without drivers, because a driver on core_clk would be
# counted into every arc of the view.
set_load 4 [all_outputs]
if {![info exists ::env(BLOCK_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the tile's registers. The figures below are SS
# figures of the kit's LVT cells: clock to QN of DFFHQNx1 is 63 ps, BUFx4 into 16 fF is 50 ps,
# and M4 and M5 carry about 20 ohm and 0.18 fF per um, so 80 um of repeated wire costs 60 ps.
# For hold, the earliest change counts at FF: 31 ps of clock to QN at the top's registers, the
# top's repeaters after them, and up to 30 ps of skew at the tile boundary taken off.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set shift_budget 4000

# TABLE BUS
# tbl_data comes from the top's stage 4 register about 250 um away: 63 ps to QN and three
# repeated 80 um segments give 250 ps. The tile keeps 312 ps for its port buffer and up to
# 100 um of wire to the stage 5 register, and the rest of the 550 ps covers the bus branches.
# Even at the nearest tile the bus has about 75 ps of data delay beyond the hold time at FF,
# so it changes no earlier than 40 ps after the edge with 30 ps of skew. Any padding belongs
# on the shared bus in the top, not on 512 inputs in each of the 16 tiles.
set table_inputs [get_ports {tbl_data[*]}]
set_input_delay {*}$outside -min 40 $table_inputs
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $shift_budget $table_inputs
} else {
  set_input_delay {*}$outside -max 550 $table_inputs
}

# POINT WRITE AND READ
# The cfg inputs come from the point-write registers of the tile's spine half. Each spine half
# has its own copy, fenced in that spine beside the vertical spine, and drives its four tiles
# through the bus buffers of that half, up to about 200 um to the far end of an outer tile's pin
# edge. The 450 ps were set for an earlier plan's 300 um, and the flat timing check measures
# what is left at the boundary. The tile keeps 412 ps for the slot decode and for the cfg_wdata
# tree to its 320 point registers. The decode ends at the clock gates, whose clock comes some
# 60 ps before the registers' mean, so it gets the larger share.
# cfg_rdata goes to the same copy, up to about 200 um, where a 4-way select among the spine
# half's tiles feeds its read register; the configuration picks one of the four halves a cycle
# later. The 500 ps were set for an earlier plan's 300 um and 16-way select, and the tile keeps
# 362 ps from its own read register.
# The 40 ps for hold on the cfg inputs is not a wire length: the nearest tiles stand next to
# their write registers. The top's hold repair pads any cfg path that arrives earlier than the
# tile's timing view asks, and the flat timing check times hold across both levels.
set config_inputs [get_ports {cfg_we cfg_addr[*] cfg_wdata[*] cfg_wstrb[*]}]
set config_outputs [get_ports {cfg_rdata[*]}]
set_input_delay {*}$outside -min 40 $config_inputs
set_output_delay {*}$outside -min 0 $config_outputs
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $shift_budget $config_inputs
  set_output_delay {*}$outside -max $shift_budget $config_outputs
} else {
  set_input_delay {*}$outside -max 450 $config_inputs
  set_output_delay {*}$outside -max 500 $config_outputs
}

# RESULTS
# res_data feeds one merge in the spine, the first of its column, between that column's two
# tiles, before the stage 9 register; the second merge has a stage of its own (stage 10). The
# 600 ps were set for two merges there; one merge with its wires takes about 350 ps
# (specification, Pipeline).
set result_outputs [get_ports {res_data[*]}]
set_output_delay {*}$outside -min 0 $result_outputs
if {$mode eq "shift"} {
  set_output_delay {*}$outside -max $shift_budget $result_outputs
} else {
  set_output_delay {*}$outside -max 600 $result_outputs
}

# SCAN
# Shift runs at 100 MHz with 4 ns outside on every port, as at the top's scan ports. In
# functional timing the scan ports take half the core period, as the top's do.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -min 0 $scan_outputs
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $shift_budget $scan_inputs
  set_output_delay {*}$outside -max $shift_budget $scan_outputs
} else {
  set_input_delay {*}$outside -max 445 $scan_inputs
  set_output_delay {*}$outside -max 445 $scan_outputs
}
