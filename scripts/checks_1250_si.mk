# RELEASE 2.1 CHECKS
# Release 2.0's project checks and their bad inputs on release 2.1's tile and top, which keep
# release 2.0's netlists, constraints, ports, scan chains and locked limits. The scripts, test
# cases and macros are those of scripts/checks_1250.mk, and the layouts are read as they stand:
# make never remakes a step of them here (-o), even where a script or setting of their flow is
# newer.
TILE_SI_CHECKS := $(TILE_SI)/checks
SLICE_SI_CHECKS := build/checks_1250_si
SLICE_SI_LIMITS := $(LIMITS_sdm_slice_1250_si)
SLICE_SI_SIGNOFF := signoff/sdm_slice_1250_si.toml

.PHONY: tile-si-checks tile-si-checks-bad tile-si-check-inputs tile-si-check-placed-floorplan tile-si-check-utilization \
        tile-si-check-vt tile-si-check-clock tile-si-check-scan tile-si-check-floorplan-bad \
        tile-si-check-utilization-bad tile-si-check-vt-bad tile-si-check-clock-bad tile-si-check-scan-bad

# TILE
tile_si_check_make = $(MAKE) --no-print-directory -f Makefile \
  $(addprefix -o ,$(addprefix $(TILE_SI)/,$(layout_steps_1250)) $(ECO_SRC)/applied)
tile_si_check_env = DESIGN_NAME=sdm_tile RESULTS_DIR=$(CURDIR)/$(TILE_SI) SDC_FILE=$(CURDIR)/$(SDC_sdm_tile_1250_si)

TILE_SI_CHECK_STEPS := tile-si-check-placed-floorplan tile-si-check-utilization tile-si-check-vt tile-si-check-clock \
                       tile-si-check-scan
TILE_SI_CHECK_BAD_STEPS := tile-si-check-floorplan-bad tile-si-check-utilization-bad tile-si-check-vt-bad \
                           tile-si-check-clock-bad tile-si-check-scan-bad

tile-si-checks: tile-si-check-inputs
	+@$(call steps_1250,$(tile_si_check_make),$(TILE_SI_CHECK_STEPS),$(TILE_SI))

tile-si-checks-bad: tile-si-check-inputs
	+@$(call steps_1250,$(tile_si_check_make),$(TILE_SI_CHECK_BAD_STEPS),$(TILE_SI))

tile-si-check-inputs:
	@$(call layout_inputs_1250,$(addprefix $(TILE_SI)/,4_scan.def 5_place.def final.def final.v final.spef),$(TILE_SI))

tile-si-check-placed-floorplan: $(TILE_SI_CHECKS)/floorplan.log
tile-si-check-utilization: $(TILE_SI_CHECKS)/utilization.log
tile-si-check-vt: $(TILE_SI_CHECKS)/vt_mix.log
tile-si-check-clock: $(TILE_SI_CHECKS)/clock_ss.log $(TILE_SI_CHECKS)/clock_ff.log
tile-si-check-scan: $(TILE_SI_CHECKS)/scan_shift.log

# FLOORPLAN
# Release 2.1's settings, which source release 2.0's, and the locked limits that the level names.
tile_si_floorplan_env = $(tile_si_check_env) FLOW_DIR=$(CURDIR)/flow/sdm_tile_1250_si \
                        LIMITS_FILE=$(CURDIR)/$(call limits_of,sdm_tile_1250_si)

$(TILE_SI_CHECKS)/floorplan.log: $(TILE_SI)/5_place.def scripts/check_floorplan.tcl flow/sdm_tile_1250_si/settings.tcl \
                                 flow/sdm_tile_1250/settings.tcl flow/sdm_tile/settings.tcl $(call limits_of,sdm_tile_1250_si)
	@mkdir -p $(@D)
	@echo "$@"; $(tile_si_floorplan_env) CHECK_DEF=$(TILE_SI)/5_place.def \
	  $(call run_check_openroad,scripts/check_floorplan.tcl,$@.tmp)
	@mv $@.tmp $@
	@grep -E "^(PASS|FAIL|FLOORPLAN)" $@

tile_si_bad_floorplan_env = $(tile_si_floorplan_env) CHECK_DEF=$(TILE_SI_CHECKS)/bad_floorplan.def

tile-si-check-floorplan-bad: $(TILE_SI)/5_place.def tests/cases/bad_floorplan.tcl scripts/check_floorplan.tcl
	@mkdir -p $(TILE_SI_CHECKS)
	@$(tile_si_bad_floorplan_env) $(call run_check_openroad,tests/cases/bad_floorplan.tcl,$(TILE_SI_CHECKS)/bad_floorplan.log)
	$(call expect_check_failure,$(tile_si_bad_floorplan_env),scripts/check_floorplan.tcl,$(TILE_SI_CHECKS)/floorplan_bad.log,^FAIL pin_edge:)
	@grep -E "^FAIL scan_chains:" $(TILE_SI_CHECKS)/floorplan_bad.log || \
	  { echo "$(TILE_SI_CHECKS)/floorplan_bad.log failed without finding the cut scan chain"; exit 1; }
	@grep -E "CHECK FAIL" $(TILE_SI_CHECKS)/floorplan_bad.log
	$(call expect_check_failure,$(tile_si_floorplan_env) CHECK_DEF=$(TILE_SI)/5_place.def \
	  LIMITS_FILE=$(CURDIR)/$(TILE_SI_CHECKS)/missing.limits.toml,scripts/check_floorplan.tcl,$(TILE_SI_CHECKS)/floorplan_no_limits.log,^FAIL limits:)

# UTILIZATION
$(TILE_SI_CHECKS)/utilization.log: $(TILE_SI)/4_scan.def $(TILE_SI)/final.def scripts/check_utilization.tcl
	@mkdir -p $(@D)
	@echo "$@"; $(tile_si_check_env) CHECK_STAGE=start CHECK_DEF=$(TILE_SI)/4_scan.def \
	  $(call run_check_openroad,scripts/check_utilization.tcl,$@.start)
	@$(tile_si_check_env) CHECK_STAGE=final CHECK_DEF=$(TILE_SI)/final.def \
	  $(call run_check_openroad,scripts/check_utilization.tcl,$@.final)
	@cat $@.start $@.final > $@ && rm $@.start $@.final
	@grep -E "^(PASS|FAIL)" $@

tile-si-check-utilization-bad: $(TILE_SI)/4_scan.def tests/cases/small_core.tcl scripts/check_utilization.tcl
	@mkdir -p $(TILE_SI_CHECKS)
	@$(tile_si_check_env) CHECK_DEF=$(TILE_SI_CHECKS)/small_core.def \
	  $(call run_check_openroad,tests/cases/small_core.tcl,$(TILE_SI_CHECKS)/small_core.log)
	$(call expect_check_failure,$(tile_si_check_env) CHECK_STAGE=start CHECK_DEF=$(TILE_SI_CHECKS)/small_core.def,scripts/check_utilization.tcl,$(TILE_SI_CHECKS)/utilization_bad.log,^FAIL utilization start:)

# VT MIX
$(TILE_SI_CHECKS)/vt_mix.log: $(TILE_SI)/final.def scripts/check_vt_mix.tcl
	@mkdir -p $(@D)
	@echo "$@"; $(tile_si_check_env) CHECK_DEF=$(TILE_SI)/final.def $(call run_check_openroad,scripts/check_vt_mix.tcl,$@)
	@grep -E "^(PASS|FAIL)" $@

tile-si-check-vt-bad: $(TILE_SI)/final.def tests/cases/slvt_swap.tcl scripts/check_vt_mix.tcl
	@mkdir -p $(TILE_SI_CHECKS)
	@$(tile_si_check_env) CHECK_DEF=$(TILE_SI_CHECKS)/slvt_swap.def \
	  $(call run_check_openroad,tests/cases/slvt_swap.tcl,$(TILE_SI_CHECKS)/slvt_swap.log)
	$(call expect_check_failure,$(tile_si_check_env) CHECK_DEF=$(TILE_SI_CHECKS)/slvt_swap.def,scripts/check_vt_mix.tcl,$(TILE_SI_CHECKS)/vt_mix_bad.log,^FAIL slvt:)

# CLOCK
$(TILE_SI_CHECKS)/clock_%.log: $(TILE_SI)/final.def $(TILE_SI)/final.spef scripts/check_clock.tcl $(SDC_sdm_tile_1250_si)
	@mkdir -p $(@D)
	@echo "$@"; $(tile_si_check_env) LIB_FILES="$(LIB_FILES_$*)" CHECK_CORNER=$* CHECK_DEF=$(TILE_SI)/final.def \
	  CHECK_SPEF=$(TILE_SI)/final.spef $(call run_check_openroad,scripts/check_clock.tcl,$@.tmp)
	@mv $@.tmp $@
	@grep -E "^(corner|PASS|FAIL)" $@

tile-si-check-clock-bad: $(TILE_SI)/final.def $(TILE_SI)/final.spef tests/cases/slow_clock_buffer.tcl \
                         scripts/check_clock.tcl $(SDC_sdm_tile_1250_si)
	@mkdir -p $(TILE_SI_CHECKS)
	@$(tile_si_check_env) CHECK_DEF=$(TILE_SI_CHECKS)/slow_clock_buffer.def \
	  $(call run_check_openroad,tests/cases/slow_clock_buffer.tcl,$(TILE_SI_CHECKS)/slow_clock_buffer.log)
	$(call expect_check_failure,$(tile_si_check_env) LIB_FILES="$(LIB_FILES_ss)" CHECK_CORNER=ss CHECK_DEF=$(TILE_SI_CHECKS)/slow_clock_buffer.def CHECK_SPEF=$(TILE_SI)/final.spef,scripts/check_clock.tcl,$(TILE_SI_CHECKS)/clock_bad.log,^FAIL skew:)

# SCAN SHIFT
tile_si_scan_sources = $(TILE_SI_CHECKS)/cells.v models/ICGx1_ASAP7_75t_L.v $(1) scripts/scan_shift_tb.sv

$(TILE_SI_CHECKS)/cells.v: $(LIB_FILES_tt)
	@mkdir -p $(@D)/libs
	@echo "$@"; for lib in $(LIB_FILES_tt); do zcat -f $$lib > $(@D)/libs/$$(basename $$lib .gz); done
	@yosys -q -p "$(foreach lib,$(LIB_FILES_tt),read_liberty -ignore_miss_func $(@D)/libs/$(notdir $(lib:.gz=));) \
	  write_verilog -noattr $@" > $(@D)/cells.log 2>&1 || { tail -n 20 $(@D)/cells.log; exit 1; }

$(TILE_SI_CHECKS)/scan_shift.log: $(TILE_SI_CHECKS)/cells.v $(TILE_SI)/final.v scripts/scan_shift_tb.sv \
                                  models/ICGx1_ASAP7_75t_L.v
	@echo "$@"; $(check_sim) --top scan_shift_tb $(call tile_si_scan_sources,$(TILE_SI)/final.v) \
	  $(call scan_flops,$(TILE_SI)/final.v) > $@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep -E "^SCAN" $@

tile-si-check-scan-bad: $(TILE_SI_CHECKS)/cells.v $(TILE_SI)/final.v tests/cases/short_scan_chain.tcl \
                        scripts/scan_shift_tb.sv
	@tclsh tests/cases/short_scan_chain.tcl $(TILE_SI)/final.v $(TILE_SI_CHECKS)/short_chain.v
	@if $(check_sim) --top scan_shift_tb $(call tile_si_scan_sources,$(TILE_SI_CHECKS)/short_chain.v) \
	  $(call scan_flops,$(TILE_SI_CHECKS)/short_chain.v) > $(TILE_SI_CHECKS)/scan_shift_bad.log 2>&1; then \
	  echo "the scan shift check passed a short chain"; exit 1; \
	fi
	@grep -E "SCAN FAIL" $(TILE_SI_CHECKS)/scan_shift_bad.log

# TOP
# The rules of scripts/checks.mk and scripts/bench.mk in a make of their own, as release 2.0's
# checks run them, on the release 2.1 top with the release 2.1 tile and its flow views.
slice_si_kept := $(foreach layout,$(SLICE_SI) $(TILE_SI),$(addprefix $(layout)/,$(layout_steps_1250))) \
                 $(TILE_SI_VIEWS)/ss.done $(TILE_SI_VIEWS)/ff.done $(TILE_SI_VIEWS)/tt.done $(ECO_SRC)/applied

slice_si_check_make = $(MAKE) --no-print-directory -f Makefile $(addprefix -o ,$(slice_si_kept)) \
  SLICE_CHECKS=$(SLICE_SI_CHECKS) BENCH_DIR=$(SLICE_SI_CHECKS) \
  SLICE_TOP_NETLIST=$(SLICE_SI)/final.v SLICE_TOP_SPEF=$(SLICE_SI)/final.spef \
  SLICE_TOP_DEF=$(SLICE_SI)/final.def SLICE_SYNTH_NETLIST=$(SLICE_SI)/1_synth.v \
  TILE_NETLIST=$(TILE_SI)/final.v TILE_SPEF=$(TILE_SI)/final.spef TILE_DEF=$(TILE_SI)/final.def \
  TILE_LEF=$(TILE_SI_LEF) SDC_sdm_slice=$(SDC_sdm_slice_1250_si) \
  SLICE_RTL="$(ECO_RTL)" RESET_TESTBENCH=$(ECO_RESET_TESTBENCH) \
  SLICE_TESTBENCH=$(ECO_SRC)/tb/sdm_tb.sv REFERENCE_MODEL=$(ECO_SRC)/tb/sdm_model_pkg.sv

slice_si_source_make = $(MAKE) --no-print-directory -f Makefile -o $(ECO_SRC)/applied ECO_CHECKS=$(SLICE_SI_CHECKS)

SLICE_SI_CHECK_STEPS := slice-si-check-flat slice-si-check-channels slice-si-check-vt slice-si-check-reset \
                        slice-si-check-scan slice-si-check-bench slice-si-check-sources slice-si-check-quantizer
SLICE_SI_CHECK_BAD_STEPS := slice-si-check-flat-timing-bad slice-si-check-flat-skew-bad slice-si-check-channels-bad \
                            slice-si-check-vt-bad slice-si-check-reset-bad slice-si-check-reset-llr-bad \
                            slice-si-check-scan-bad slice-si-check-bench-bad slice-si-check-sources-bad \
                            slice-si-check-quantizer-bad

.PHONY: slice-si-checks slice-si-checks-bad slice-si-check-inputs $(SLICE_SI_CHECK_STEPS) $(SLICE_SI_CHECK_BAD_STEPS)

# The exhaustive quantizer run is last: it takes 15 to 40 minutes.
slice-si-checks:
	+@$(call steps_1250,$(MAKE) --no-print-directory -f Makefile,$(SLICE_SI_CHECK_STEPS),$(SLICE_SI))

slice-si-checks-bad:
	+@$(call steps_1250,$(MAKE) --no-print-directory -f Makefile,$(SLICE_SI_CHECK_BAD_STEPS),$(SLICE_SI))

# INPUTS
slice-si-check-inputs:
	@mkdir -p $(SLICE_SI_CHECKS)
	@$(call layout_inputs_1250,$(addprefix $(SLICE_SI)/,final.v final.spef final.def 1_synth.v) \
	  $(addprefix $(TILE_SI)/,final.v final.spef final.def) $(TILE_SI_LEF),$(SLICE_SI) $(TILE_SI))
	@[ -e $(ECO_SRC)/applied ] || { echo "FAIL inputs: no $(ECO_SRC) (make eco-src)"; exit 1; }
	@for patch in $(ECO_PATCHES); do \
	  if [ $$patch -nt $(ECO_SRC)/applied ]; then echo "FAIL inputs: $$patch is newer than $(ECO_SRC) (make eco-src)"; exit 1; fi; \
	done

# LAYOUT CHECKS
slice-si-check-flat: slice-si-check-inputs
	+@$(slice_si_check_make) slice-check-flat

slice-si-check-flat-timing-bad: slice-si-check-inputs
	+@$(slice_si_check_make) slice-check-flat-timing-bad

slice-si-check-flat-skew-bad: slice-si-check-inputs
	+@$(slice_si_check_make) slice-check-flat-skew-bad

slice-si-check-channels: slice-si-check-inputs
	+@$(slice_si_check_make) slice-check-channels

slice-si-check-channels-bad: slice-si-check-inputs
	+@$(slice_si_check_make) slice-check-channels-bad

slice-si-check-vt: slice-si-check-inputs
	+@$(slice_si_check_make) slice-check-vt

slice-si-check-vt-bad: slice-si-check-inputs
	+@$(slice_si_check_make) slice-check-vt-bad

# RESET
# The top's netlist is release 2.0's synthesized one, copied into the level, with the release 2.1
# tile's routed netlist. It is kept with -o, so the run is made again whenever it is newer than
# its log.
slice-si-check-reset: slice-si-check-inputs
	@if [ $(SLICE_SI)/1_synth.v -nt $(SLICE_SI_CHECKS)/reset_netlist.log ]; then \
	  rm -f $(SLICE_SI_CHECKS)/reset_netlist.log; \
	fi
	+@$(slice_si_check_make) slice-check-reset

slice-si-check-reset-bad:
	+@$(slice_si_source_make) eco-check-reset-bad

slice-si-check-reset-llr-bad:
	+@$(slice_si_source_make) eco-check-reset-llr-bad

# SCAN
slice-si-check-scan: slice-si-check-inputs
	+@$(slice_si_check_make) slice-check-scan

slice-si-check-scan-bad: slice-si-check-inputs
	+@$(slice_si_check_make) slice-check-scan-bad

# WORKLOAD ON THE NETLIST
# Judged against the goals of release 2.0's locked limits, which release 2.1 includes.
SLICE_SI_BENCH_LOGS := $(foreach test,$(BENCH_TESTS),$(SLICE_SI_CHECKS)/bench_$(test).log)
slice_si_bench_sources = $(SLICE_SI_CHECKS)/cells.v models/ICGx1_ASAP7_75t_L.v models/fakeregfile_128x64.sv \
                         $(TILE_SI)/final.v $(1) $(ECO_SRC)/tb/sdm_model_pkg.sv $(ECO_SRC)/tb/sdm_tb.sv

slice-si-check-bench: slice-si-check-inputs scripts/check_bench_figures.tcl $(SLICE_SI_LIMITS)
	+@$(slice_si_check_make) $(SLICE_SI_BENCH_LOGS)
	@tclsh scripts/check_bench_figures.tcl $(SLICE_SI_LIMITS) $(SLICE_SI_BENCH_LOGS) \
	  > $(SLICE_SI_CHECKS)/bench_figures.log.tmp 2>&1 || { cat $(SLICE_SI_CHECKS)/bench_figures.log.tmp; exit 1; }
	@mv $(SLICE_SI_CHECKS)/bench_figures.log.tmp $(SLICE_SI_CHECKS)/bench_figures.log
	@cat $(SLICE_SI_CHECKS)/bench_figures.log

slice-si-check-bench-bad: slice-si-check-inputs tests/cases/stuck_input_valid.tcl scripts/check_bench_figures.tcl \
                          $(SLICE_SI_LIMITS)
	+@$(slice_si_check_make) $(SLICE_SI_CHECKS)/cells.v
	@tclsh tests/cases/stuck_input_valid.tcl $(SLICE_SI)/final.v $(SLICE_SI_CHECKS)/stuck_input_valid.v
	@$(check_sim) --top sdm_tb $(call slice_si_bench_sources,$(SLICE_SI_CHECKS)/stuck_input_valid.v) +test=workload \
	  > $(SLICE_SI_CHECKS)/bench_bad_workload.log 2>&1; true
	@if tclsh scripts/check_bench_figures.tcl $(SLICE_SI_LIMITS) $(SLICE_SI_CHECKS)/bench_bad_workload.log \
	  > $(SLICE_SI_CHECKS)/bench_bad.log 2>&1; then echo "the figure check passed a netlist without input"; exit 1; fi
	@grep -E "^FAIL run .*out_valid is 0, expected 1" $(SLICE_SI_CHECKS)/bench_bad.log || \
	  { echo "$(SLICE_SI_CHECKS)/bench_bad.log failed without a missing output sample"; exit 1; }
	@grep -E "^FAIL symbols_per_cycle:" $(SLICE_SI_CHECKS)/bench_bad.log || \
	  { echo "$(SLICE_SI_CHECKS)/bench_bad.log failed without a throughput miss"; exit 1; }

slice-si-check-quantizer: slice-si-check-inputs
	+@$(slice_si_check_make) quantizer-exhaustive-netlist

slice-si-check-quantizer-bad: slice-si-check-inputs
	+@$(slice_si_check_make) quantizer-exhaustive-netlist-bad

# SOURCE POINTS OF THE DROP RUN
slice-si-check-sources: $(SLICE_SI_SIGNOFF) scripts/bump_sources.py flow/sdm_slice/settings.tcl
	@python3 scripts/bump_sources.py --check $(SLICE_SI_SIGNOFF)

slice-si-check-sources-bad: $(SLICE_SI_SIGNOFF) scripts/bump_sources.py flow/sdm_slice/settings.tcl
	@mkdir -p $(SLICE_SI_CHECKS)
	@sed '0,/\["M9", \([0-9.]*\), \([0-9.]*\)\]/s//["M9", 0.5, \2]/' $(SLICE_SI_SIGNOFF) \
	  > $(SLICE_SI_CHECKS)/moved_source.toml
	@! cmp -s $(SLICE_SI_SIGNOFF) $(SLICE_SI_CHECKS)/moved_source.toml || \
	  { echo "$(SLICE_SI_CHECKS)/moved_source.toml moves no source point"; exit 1; }
	@if python3 scripts/bump_sources.py --check $(SLICE_SI_CHECKS)/moved_source.toml \
	  > $(SLICE_SI_CHECKS)/sources_bad.log 2>&1; then \
	  echo "scripts/bump_sources.py passed a bad input ($(SLICE_SI_CHECKS)/moved_source.toml)"; exit 1; fi
	@grep -E "does not hold the \[power\] section" $(SLICE_SI_CHECKS)/sources_bad.log || \
	  { echo "$(SLICE_SI_CHECKS)/sources_bad.log failed without a section mismatch"; exit 1; }
