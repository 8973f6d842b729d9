# Times in ps, loads in fF.

# CLOCKS
# axi_clk is core_clk divided by two outside the block, its rising edges on every second
# core_clk edge, so both are clocks on their own ports with aligned waveforms and every path
# between them is timed.
create_clock -name core_clk -period 800 -waveform {0 400} [get_ports core_clk]
create_clock -name axi_clk -period 1600 -waveform {0 800} [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Synthesis may be given more setup margin than the uncertainty (SDC_SETUP_MARGIN, in ps) for
# what placement adds: the wires of the spine merges, repeaters and the scan flops' D inputs.
if {[info exists ::env(SDC_SETUP_MARGIN)]} {
  set_clock_uncertainty -setup [expr {27 + $::env(SDC_SETUP_MARGIN)}] [all_clocks]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The table macro has a typical view only, so its delays take twice the margin, and its setup
# and hold checks are made 10% longer.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST
# Sign-off holds scan_en in each mode. Layout leaves it free, so that the shift paths get hold
# repair, but times no setup from the scan ports: they change only while the clocks run at the
# shift rate of 10 ns, which sign-off's shift mode times.
#
# In functional mode scan_in[*] reaches only the tiles' scan_in pins, and inside a tile only the
# SI pin of its chain's first flop, which scan_en = 0 deselects. The tile's timing view is a
# black box to that case analysis, so its scan_in arcs are cut here. Proof: the RTL leaves
# scan_in unread, and both levels' netlists are proved equal to it with scan_en held at 0. The
# shift mode times these paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_false_path -from [get_ports {scan_in[*]}]
} else {
  set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {out_valid out_llr[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# SAMPLE INPUT (west, carrier recovery)
set_input_delay {*}$core -max 360 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data[*]}]

# LLR OUTPUT (east, FEC decoder)
set_output_delay {*}$core -max 440 [get_ports {out_valid out_llr[*]}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_llr[*]}]

# PASS-THROUGH (north to south)
set_input_delay {*}$core -max 400 [get_ports {dfb_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {dfb_in[*]}]
set_output_delay {*}$core -max 400 [get_ports {dfb_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {dfb_out[*]}]

# REGISTER PORT (north, AXI4-Lite)
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$axi -max 890 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 890 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# RESETS
# The resets keep the 445 ps of release 1.x, since the chip's reset controller is the same. The
# ready and valid outputs are gated by axi_rst_n without a register, so 445 ps in and 890 ps of
# output delay leave 238 ps of the 1600 ps for the gate and its wires.
set_input_delay {*}$core -max 445 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$axi -max 445 [get_ports axi_rst_n]
set_input_delay {*}$axi -min 0 [get_ports axi_rst_n]

# SCAN PORTS
set_input_delay {*}$core -max 445 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
