# TOP-LEVEL CHECKS
# Targets of the specification that sign-off does not measure at the top or across the levels.
# Each check must fail on its bad input under tests/cases, which slice-checks-bad shows.
SLICE_CHECKS := build/checks
CHECK_THREADS ?= 3

# The routed top by default. The placed top can stand in for the layout checks, with
# SLICE_TOP_SPEF= and SLICE_IDEAL_CLOCKS=1 for flat timing until the top has a clock tree.
SLICE_TOP_NETLIST ?= $(SLICE)/final.v
SLICE_TOP_SPEF ?= $(SLICE)/final.spef
SLICE_TOP_DEF ?= $(SLICE)/final.def
SLICE_SYNTH_NETLIST ?= $(SLICE)/1_synth.v
SLICE_IDEAL_CLOCKS ?= 0
TILE_NETLIST := build/sdm_tile/final.v
TILE_SPEF := build/sdm_tile/final.spef
TILE_DEF := build/sdm_tile/final.def

# Cell views of the top: the tile enters flat timing as its netlist, so its LEF is left out there.
DRIVER_LIB_ff ?= $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
CHECK_CELL_LEF := $(SC_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(MACRO_LEF)
check_openroad = $(openroad_cmd) -threads $(CHECK_THREADS)
# Flat timing runs in OpenSTA itself, whose hierarchical link keeps each block's parasitics.
check_sta = sta -no_init -no_splash -exit -threads $(CHECK_THREADS)
check_sim = $(call sim_cmd_threads,$(CHECK_THREADS))

# $(call expect_check_failure,VARIABLES,SCRIPT,LOG,PATTERN[,TOOL]): the check must fail on a bad
# input with a FAIL line that matches the pattern. The tool is OpenROAD unless given.
define expect_check_failure
@if $(1) $(if $(5),$(5),$(check_openroad)) $(2) > $(3) 2>&1; then echo "$(2) passed a bad input ($(3))"; exit 1; fi
@grep -E "$(4)" $(3) || { echo "$(2) failed on $(3) without a line matching $(4)"; exit 1; }
endef

.PHONY: slice-checks slice-checks-bad slice-check-flat slice-check-flat-timing-bad slice-check-flat-skew-bad \
        slice-check-channels slice-check-channels-bad slice-check-vt slice-check-vt-bad slice-check-reset \
        slice-check-reset-bad slice-check-scan slice-check-scan-bad slice-check-bench slice-check-bench-bad

slice-checks: slice-check-flat slice-check-channels slice-check-vt slice-check-reset slice-check-scan slice-check-bench \
              slice-check-sources quantizer-exhaustive-netlist
slice-checks-bad: slice-check-flat-timing-bad slice-check-flat-skew-bad slice-check-channels-bad slice-check-vt-bad \
                  slice-check-reset-bad slice-check-scan-bad slice-check-bench-bad slice-check-sources-bad \
                  quantizer-exhaustive-netlist-bad

slice-check-flat: $(SLICE_CHECKS)/flat_ss.log $(SLICE_CHECKS)/flat_ff.log
slice-check-channels: $(SLICE_CHECKS)/channels.log
slice-check-vt: $(SLICE_CHECKS)/vt_mix.log
slice-check-reset: $(SLICE_CHECKS)/reset_rtl.log $(SLICE_CHECKS)/reset_netlist.log
slice-check-scan: $(SLICE_CHECKS)/scan_shift.log
slice-check-bench: $(SLICE_CHECKS)/bench_figures.log

# FLAT TIMING AND SKEW
# Both netlists and both levels' parasitics in one session a corner, each tile instance linked
# to the tile's routed netlist.
# $(call flat_env,CORNER,TILE_NETLIST)
flat_env = DESIGN_NAME=sdm_slice SDC_FILE=$(CURDIR)/$(SDC_sdm_slice) SC_LEF="$(CHECK_CELL_LEF)" \
           LIB_FILES="$(LIB_FILES_$(1)) $(DRIVER_LIB_$(1)) $(MACRO_LIB)" CHECK_CORNER=$(1) \
           CHECK_TOP_NETLIST=$(SLICE_TOP_NETLIST) CHECK_TOP_SPEF=$(SLICE_TOP_SPEF) CHECK_BLOCK=sdm_tile \
           CHECK_BLOCK_NETLIST=$(2) CHECK_BLOCK_SPEF=$(TILE_SPEF) CHECK_IDEAL_CLOCKS=$(SLICE_IDEAL_CLOCKS)

$(SLICE_CHECKS)/flat_%.log: $(SLICE_TOP_NETLIST) $(SLICE_TOP_SPEF) $(TILE_NETLIST) $(TILE_SPEF) \
                            scripts/check_flat_timing.tcl $(SDC_sdm_slice)
	@mkdir -p $(@D)
	@echo "$@"; $(call flat_env,$*,$(TILE_NETLIST)) $(check_sta) scripts/check_flat_timing.tcl > $@.tmp 2>&1 || \
	  { grep -E "^(PASS|FAIL|NOTE|AIM|clock|worst)" $@.tmp; echo "see $@.tmp"; exit 1; }
	@mv $@.tmp $@
	@grep -E "^(PASS|FAIL|NOTE|AIM|clock|worst)" $@

# A tile whose result drivers are delay cells must miss setup on the paths from res_data, and a
# tile whose clock root is a delay cell must miss the skew across the hierarchy.
TIMING_BAD_ENV = $(call flat_env,ss,$(SLICE_CHECKS)/slow_result_drivers.v)
SKEW_BAD_ENV = $(call flat_env,ss,$(SLICE_CHECKS)/late_tile_clock.v)

slice-check-flat-timing-bad: $(SLICE_TOP_NETLIST) $(TILE_NETLIST) $(TILE_SPEF) tests/cases/slow_result_drivers.tcl \
                             scripts/check_flat_timing.tcl
	@mkdir -p $(SLICE_CHECKS)
	@tclsh tests/cases/slow_result_drivers.tcl $(TILE_NETLIST) $(SLICE_CHECKS)/slow_result_drivers.v
	$(call expect_check_failure,$(TIMING_BAD_ENV),scripts/check_flat_timing.tcl,$(SLICE_CHECKS)/flat_timing_bad.log,^FAIL boundary res_data setup,$(check_sta))

slice-check-flat-skew-bad: $(SLICE_TOP_NETLIST) $(TILE_NETLIST) $(TILE_SPEF) tests/cases/late_tile_clock.tcl \
                           scripts/check_flat_timing.tcl
	@mkdir -p $(SLICE_CHECKS)
	@tclsh tests/cases/late_tile_clock.tcl $(TILE_NETLIST) $(SLICE_CHECKS)/late_tile_clock.v
	$(call expect_check_failure,$(SKEW_BAD_ENV),scripts/check_flat_timing.tcl,$(SLICE_CHECKS)/flat_skew_bad.log,^FAIL skew,$(check_sta))

# CHANNELS
channel_env = SC_LEF="$(CHECK_CELL_LEF) $(TILE_LEF)"

$(SLICE_CHECKS)/channels.log: $(SLICE_TOP_DEF) $(TILE_LEF) scripts/check_channels.tcl
	@mkdir -p $(@D)
	@echo "$@"; $(channel_env) CHECK_DEF=$(SLICE_TOP_DEF) $(call run_openroad,scripts/check_channels.tcl,$@.tmp)
	@mv $@.tmp $@
	@grep -E "^(PASS|FAIL)" $@

MOVED_TILE_ENV = $(channel_env) CHECK_DEF=$(SLICE_CHECKS)/moved_tile.def

slice-check-channels-bad: $(SLICE_TOP_DEF) $(TILE_LEF) tests/cases/moved_tile.tcl scripts/check_channels.tcl
	@mkdir -p $(SLICE_CHECKS)
	@$(channel_env) SOURCE_DEF=$(SLICE_TOP_DEF) CHECK_DEF=$(SLICE_CHECKS)/moved_tile.def \
	  $(call run_openroad,tests/cases/moved_tile.tcl,$(SLICE_CHECKS)/moved_tile.log)
	$(call expect_check_failure,$(MOVED_TILE_ENV),scripts/check_channels.tcl,$(SLICE_CHECKS)/channels_bad.log,^FAIL channel)

# VT MIX
# The top's own cells, and the whole slice with the tile's cells counted 16 times.
$(SLICE_CHECKS)/vt_mix.log: $(SLICE_TOP_DEF) $(TILE_DEF) $(TILE_LEF) scripts/check_slice_vt_mix.tcl
	@mkdir -p $(@D)
	@echo "$@"; $(channel_env) CHECK_DEF=$(SLICE_TOP_DEF) CHECK_TILE_DEF=$(TILE_DEF) \
	  $(call run_openroad,scripts/check_slice_vt_mix.tcl,$@.tmp)
	@mv $@.tmp $@
	@grep -E "^(PASS|FAIL)" $@

SLVT_SWAP_ENV = $(channel_env) CHECK_DEF=$(SLICE_CHECKS)/slvt_swap.def CHECK_TILE_DEF=$(TILE_DEF)

# The tile's swap case reads RESULTS_DIR/final.def, so it gets a copy of the top's DEF there.
slice-check-vt-bad: $(SLICE_TOP_DEF) $(TILE_DEF) $(TILE_LEF) tests/cases/slvt_swap.tcl scripts/check_slice_vt_mix.tcl
	@mkdir -p $(SLICE_CHECKS)/slvt_swap
	@cp $(SLICE_TOP_DEF) $(SLICE_CHECKS)/slvt_swap/final.def
	@$(channel_env) RESULTS_DIR=$(SLICE_CHECKS)/slvt_swap CHECK_DEF=$(SLICE_CHECKS)/slvt_swap.def \
	  $(call run_openroad,tests/cases/slvt_swap.tcl,$(SLICE_CHECKS)/slvt_swap.log)
	$(call expect_check_failure,$(SLVT_SWAP_ENV),scripts/check_slice_vt_mix.tcl,$(SLICE_CHECKS)/vt_mix_bad.log,^FAIL slvt_top)

# SIMULATION MODELS
# Cell models made from the kit's Liberty, as for the tile's scan check, and our own models of
# the clock gate and the table macro.
CHECK_MODELS := $(SLICE_CHECKS)/cells.v models/ICGx1_ASAP7_75t_L.v models/fakeregfile_128x64.sv

$(SLICE_CHECKS)/cells.v: $(LIB_FILES_tt)
	@mkdir -p $(@D)/libs
	@echo "$@"; for lib in $(LIB_FILES_tt); do zcat -f $$lib > $(@D)/libs/$$(basename $$lib .gz); done
	@yosys -q -p "$(foreach lib,$(LIB_FILES_tt),read_liberty -ignore_miss_func $(@D)/libs/$(notdir $(lib:.gz=));) \
	  write_verilog -noattr $@" > $(@D)/cells.log 2>&1 || { tail -n 20 $(@D)/cells.log; exit 1; }

# RESET
# Four states from an unknown start: control outputs must be known from the first cycle after
# both resets, on the RTL and on the synthesized top with the routed tiles.
SLICE_RTL := $(RTL_sdm_tile) $(filter-out $(RTL_sdm_tile),$(RTL_sdm_slice))
RESET_TESTBENCH ?= scripts/reset_x_tb.sv
reset_rtl_sources = $(1) models/ICGx1_ASAP7_75t_L.v models/fakeregfile_128x64.sv $(RESET_TESTBENCH)

$(SLICE_CHECKS)/reset_rtl.log: $(SLICE_RTL) models/ICGx1_ASAP7_75t_L.v models/fakeregfile_128x64.sv $(RESET_TESTBENCH)
	@mkdir -p $(@D)
	@echo "$@"; $(check_sim) --top reset_x_tb $(call reset_rtl_sources,$(SLICE_RTL)) > $@.tmp 2>&1 || \
	  { tail -n 20 $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep -E "^(PASS|FAIL|X CHECK)" $@

$(SLICE_CHECKS)/reset_netlist.log: $(CHECK_MODELS) $(SLICE_SYNTH_NETLIST) $(TILE_NETLIST) $(RESET_TESTBENCH)
	@mkdir -p $(@D)
	@echo "$@"; $(check_sim) --top reset_x_tb $(CHECK_MODELS) $(TILE_NETLIST) $(SLICE_SYNTH_NETLIST) \
	  $(RESET_TESTBENCH) > $@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep -E "^(PASS|FAIL|X CHECK)" $@

# The control line without its reset leaves out_valid unknown.
slice-check-reset-bad: $(SLICE_RTL) tests/cases/valid_without_reset.tcl $(RESET_TESTBENCH)
	@mkdir -p $(SLICE_CHECKS)
	@tclsh tests/cases/valid_without_reset.tcl rtl/sdm_control_line.sv $(SLICE_CHECKS)/sdm_control_line.sv
	@if $(check_sim) --top reset_x_tb \
	  $(call reset_rtl_sources,$(patsubst rtl/sdm_control_line.sv,$(SLICE_CHECKS)/sdm_control_line.sv,$(SLICE_RTL))) \
	  > $(SLICE_CHECKS)/reset_bad.log 2>&1; then echo "the reset check passed a control line without reset"; exit 1; fi
	@grep -E "^FAIL unknown: out_valid" $(SLICE_CHECKS)/reset_bad.log | head -n 3
	@grep -E "X CHECK FAIL" $(SLICE_CHECKS)/reset_bad.log

# SCAN SHIFT
# Every chain of the top's netlist, each through a tile chain and a top segment, must give a
# random pattern back bit for bit, and the chains together must hold every scan flop once.
SLICE_SCAN_NETLIST ?= $(SLICE_TOP_NETLIST)
scan_flop_count = $$(( $$(grep -cE '^ *SDFH' $(1)) + 16 * $$(grep -cE '^ *SDFH' $(TILE_NETLIST)) ))

$(SLICE_CHECKS)/scan_shift.log: $(CHECK_MODELS) $(SLICE_SCAN_NETLIST) $(TILE_NETLIST) scripts/slice_scan_shift_tb.sv
	@mkdir -p $(@D)
	@echo "$@"; $(check_sim) --top slice_scan_shift_tb $(CHECK_MODELS) $(TILE_NETLIST) $(SLICE_SCAN_NETLIST) \
	  scripts/slice_scan_shift_tb.sv +scan_flops=$(call scan_flop_count,$(SLICE_SCAN_NETLIST)) > $@.tmp 2>&1 || \
	  { grep -E "^SCAN" $@.tmp | tail -n 20; exit 1; }
	@mv $@.tmp $@
	@grep -E "^SCAN (PASS|FAIL)" $@

slice-check-scan-bad: $(CHECK_MODELS) $(SLICE_SCAN_NETLIST) $(TILE_NETLIST) tests/cases/short_scan_chain.tcl \
                      scripts/slice_scan_shift_tb.sv
	@mkdir -p $(SLICE_CHECKS)
	@tclsh tests/cases/short_scan_chain.tcl $(SLICE_SCAN_NETLIST) $(SLICE_CHECKS)/short_chain.v
	@if $(check_sim) --top slice_scan_shift_tb $(CHECK_MODELS) $(TILE_NETLIST) $(SLICE_CHECKS)/short_chain.v \
	  scripts/slice_scan_shift_tb.sv +scan_flops=$(call scan_flop_count,$(SLICE_SCAN_NETLIST)) \
	  > $(SLICE_CHECKS)/scan_shift_bad.log 2>&1; then echo "the scan shift check passed a short chain"; exit 1; fi
	@grep -E "SCAN FAIL" $(SLICE_CHECKS)/scan_shift_bad.log

# WORKLOAD ON THE NETLIST
# The testbench's workload and page swap runs on the top's netlist with the routed tiles. A run
# that fails still keeps its log, because the figure check reads each run's verdict from it and
# judges the figures against the goals in the locked limits.
SLICE_BENCH_NETLIST ?= $(SLICE_TOP_NETLIST)
SLICE_TESTBENCH ?= tb/sdm_tb.sv
REFERENCE_MODEL ?= tb/sdm_model_pkg.sv
BENCH_TESTS := workload page_swap
bench_sources = $(CHECK_MODELS) $(TILE_NETLIST) $(1) $(REFERENCE_MODEL) $(SLICE_TESTBENCH)

$(SLICE_CHECKS)/bench_%.log: $(CHECK_MODELS) $(SLICE_BENCH_NETLIST) $(TILE_NETLIST) $(REFERENCE_MODEL) $(SLICE_TESTBENCH)
	@mkdir -p $(@D)
	@echo "$@"; $(check_sim) --top sdm_tb $(call bench_sources,$(SLICE_BENCH_NETLIST)) +test=$* > $@.tmp 2>&1 || true
	@mv $@.tmp $@
	@grep -E "^(FIGURE|BENCH)" $@ || true

$(SLICE_CHECKS)/bench_figures.log: $(foreach test,$(BENCH_TESTS),$(SLICE_CHECKS)/bench_$(test).log) \
                                   scripts/check_bench_figures.tcl signoff/sdm_slice.limits.toml
	@echo "$@"; tclsh scripts/check_bench_figures.tcl signoff/sdm_slice.limits.toml \
	  $(foreach test,$(BENCH_TESTS),$(SLICE_CHECKS)/bench_$(test).log) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

# The netlist with in_valid cut off gives no output at all.
slice-check-bench-bad: $(CHECK_MODELS) $(SLICE_BENCH_NETLIST) $(TILE_NETLIST) tests/cases/stuck_input_valid.tcl \
                       scripts/check_bench_figures.tcl
	@mkdir -p $(SLICE_CHECKS)
	@tclsh tests/cases/stuck_input_valid.tcl $(SLICE_BENCH_NETLIST) $(SLICE_CHECKS)/stuck_input_valid.v
	@$(check_sim) --top sdm_tb $(call bench_sources,$(SLICE_CHECKS)/stuck_input_valid.v) +test=workload \
	  > $(SLICE_CHECKS)/bench_bad_workload.log 2>&1; true
	@if tclsh scripts/check_bench_figures.tcl signoff/sdm_slice.limits.toml $(SLICE_CHECKS)/bench_bad_workload.log \
	  > $(SLICE_CHECKS)/bench_bad.log 2>&1; then echo "the figure check passed a netlist without input"; exit 1; fi
	@grep -E "^FAIL run .*out_valid is 0, expected 1" $(SLICE_CHECKS)/bench_bad.log || \
	  { echo "$(SLICE_CHECKS)/bench_bad.log failed without a missing output sample"; exit 1; }
	@grep -E "^FAIL symbols_per_cycle:" $(SLICE_CHECKS)/bench_bad.log || \
	  { echo "$(SLICE_CHECKS)/bench_bad.log failed without a throughput miss"; exit 1; }

# SOURCE POINTS OF THE DROP RUN
# The [power] section of the top's sign-off configuration is written by scripts/bump_sources.py
# from the bump map and the M9 straps of the settings; the check fails when the two differ, and
# its bad input is the configuration with one source point moved off its strap.
.PHONY: slice-check-sources slice-check-sources-bad
slice-check-sources: scripts/bump_sources.py signoff/sdm_slice.toml flow/sdm_slice/settings.tcl
	@python3 scripts/bump_sources.py --check signoff/sdm_slice.toml

slice-check-sources-bad: scripts/bump_sources.py signoff/sdm_slice.toml flow/sdm_slice/settings.tcl
	@mkdir -p $(SLICE_CHECKS)
	@sed '0,/\["M9", \([0-9.]*\), \([0-9.]*\)\]/s//["M9", 0.5, \2]/' signoff/sdm_slice.toml > $(SLICE_CHECKS)/moved_source.toml
	@if python3 scripts/bump_sources.py --check $(SLICE_CHECKS)/moved_source.toml; then \
	  echo "scripts/bump_sources.py passed a bad input ($(SLICE_CHECKS)/moved_source.toml)"; exit 1; fi
