# RELEASE 2.0 CHECKS
# The project checks of release 2.0 and their bad inputs, on its own tile and top. They read the
# layouts and the tile's views as they stand, and make never remakes them here (-o), even where a
# script or a setting of their flow is newer. Every step of a layout is named, because make's
# search through the layout's pattern rules reaches the steps below the final one. The source
# copy of release 1.1 is kept as well: the layouts take it in order only, sign-off runs read it
# while these checks run, and any new file under scripts/ makes it stale.
TILE_1250_CHECKS := $(TILE_1250)/checks
SLICE_1250_CHECKS := build/checks_1250
SLICE_1250_LIMITS := signoff/sdm_slice_1250.limits.toml
SLICE_1250_SIGNOFF := signoff/sdm_slice_1250.toml
layout_steps_1250 := 1_synth.v 2_floorplan.odb 3_pdn.odb 4_scan.odb 5_place.odb 6_cts.odb 7_route.odb 8_final.odb

# $(call steps_1250,MAKE,TARGETS,LAYOUT): every target in turn, each timed, even when one before failed.
steps_1250 = passed=0; failed=""; \
  for step in $(2); do \
    echo "== $$step"; start=$$(date +%s); \
    if $(1) $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
    echo "== $$step: $$(( $$(date +%s) - start )) s"; \
  done; \
  echo "$@ on $(3): $$passed passed$${failed:+, failed:}$$failed"; \
  test -z "$$failed"

# $(call layout_inputs_1250,FILES,LAYOUTS): every file present, and no layout with a checkpoint
# newer than its final DEF, which would mix a layout being redone with the one before.
layout_inputs_1250 = missing=""; \
  for file in $(1); do [ -s $$file ] || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then echo "FAIL inputs: no$$missing"; exit 1; fi; \
  for layout in $(2); do \
    newer=$$(find $$layout -maxdepth 1 \( -name 1_synth.v -o -name '[2-7]_*.odb' \) -newer $$layout/final.def); \
    if [ -n "$$newer" ]; then echo "FAIL inputs:" $$newer "newer than $$layout/final.def"; exit 1; fi; \
    echo "inputs: $$layout, final.def of $$(date -r $$layout/final.def '+%Y-%m-%d %H:%M')"; \
  done

.PHONY: tile-1250-checks tile-1250-checks-bad tile-1250-check-inputs tile-1250-check-placed-floorplan \
        tile-1250-check-utilization tile-1250-check-vt tile-1250-check-clock tile-1250-check-scan \
        tile-1250-check-floorplan-bad tile-1250-check-utilization-bad tile-1250-check-vt-bad tile-1250-check-clock-bad \
        tile-1250-check-scan-bad

# TILE
# Release 1.0's scripts and cases on the release 2.0 tile with the 800 ps constraints. The steps
# keep the tile's layout only when tile-1250-checks or tile-1250-checks-bad runs them.
tile_1250_check_make = $(MAKE) --no-print-directory -f Makefile \
  $(addprefix -o ,$(addprefix $(TILE_1250)/,$(layout_steps_1250)) $(ECO_SRC)/applied)
tile_1250_check_env = DESIGN_NAME=sdm_tile RESULTS_DIR=$(CURDIR)/$(TILE_1250) SDC_FILE=$(CURDIR)/$(SDC_sdm_tile_1250)

# $(call run_check_openroad,SCRIPT,LOG): as run_openroad, on the checks' threads.
run_check_openroad = $(check_openroad) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

TILE_1250_CHECK_STEPS := tile-1250-check-placed-floorplan tile-1250-check-utilization tile-1250-check-vt \
                         tile-1250-check-clock tile-1250-check-scan
TILE_1250_CHECK_BAD_STEPS := tile-1250-check-floorplan-bad tile-1250-check-utilization-bad tile-1250-check-vt-bad \
                             tile-1250-check-clock-bad tile-1250-check-scan-bad

tile-1250-checks: tile-1250-check-inputs
	+@$(call steps_1250,$(tile_1250_check_make),$(TILE_1250_CHECK_STEPS),$(TILE_1250))

tile-1250-checks-bad: tile-1250-check-inputs
	+@$(call steps_1250,$(tile_1250_check_make),$(TILE_1250_CHECK_BAD_STEPS),$(TILE_1250))

tile-1250-check-inputs:
	@$(call layout_inputs_1250,$(addprefix $(TILE_1250)/,4_scan.def 5_place.def final.def final.v final.spef),$(TILE_1250))

tile-1250-check-placed-floorplan: $(TILE_1250_CHECKS)/floorplan.log
tile-1250-check-utilization: $(TILE_1250_CHECKS)/utilization.log
tile-1250-check-vt: $(TILE_1250_CHECKS)/vt_mix.log
tile-1250-check-clock: $(TILE_1250_CHECKS)/clock_ss.log $(TILE_1250_CHECKS)/clock_ff.log
tile-1250-check-scan: $(TILE_1250_CHECKS)/scan_shift.log

# FLOORPLAN
# The placed tile by its DEF, since make takes the kept checkpoint to be very old. The layers
# come from release 2.0's limits of the tile.
tile_1250_floorplan_env = $(tile_1250_check_env) FLOW_DIR=$(CURDIR)/flow/sdm_tile_1250 \
                          LIMITS_FILE=$(CURDIR)/signoff/sdm_tile_1250.limits.toml

$(TILE_1250_CHECKS)/floorplan.log: $(TILE_1250)/5_place.def scripts/check_floorplan.tcl flow/sdm_tile_1250/settings.tcl \
                                   flow/sdm_tile/settings.tcl signoff/sdm_tile_1250.limits.toml
	@mkdir -p $(@D)
	@echo "$@"; $(tile_1250_floorplan_env) CHECK_DEF=$(TILE_1250)/5_place.def \
	  $(call run_check_openroad,scripts/check_floorplan.tcl,$@.tmp)
	@mv $@.tmp $@
	@grep -E "^(PASS|FAIL|FLOORPLAN)" $@

tile_1250_bad_floorplan_env = $(tile_1250_floorplan_env) CHECK_DEF=$(TILE_1250_CHECKS)/bad_floorplan.def

# A second bad input: a limits file that is not there.
tile-1250-check-floorplan-bad: $(TILE_1250)/5_place.def tests/cases/bad_floorplan.tcl scripts/check_floorplan.tcl
	@mkdir -p $(TILE_1250_CHECKS)
	@$(tile_1250_bad_floorplan_env) $(call run_check_openroad,tests/cases/bad_floorplan.tcl,$(TILE_1250_CHECKS)/bad_floorplan.log)
	$(call expect_check_failure,$(tile_1250_bad_floorplan_env),scripts/check_floorplan.tcl,$(TILE_1250_CHECKS)/floorplan_bad.log,^FAIL pin_edge:)
	@grep -E "^FAIL scan_chains:" $(TILE_1250_CHECKS)/floorplan_bad.log || \
	  { echo "$(TILE_1250_CHECKS)/floorplan_bad.log failed without finding the cut scan chain"; exit 1; }
	@grep -E "CHECK FAIL" $(TILE_1250_CHECKS)/floorplan_bad.log
	$(call expect_check_failure,$(tile_1250_floorplan_env) CHECK_DEF=$(TILE_1250)/5_place.def \
	  LIMITS_FILE=$(CURDIR)/$(TILE_1250_CHECKS)/missing.limits.toml,scripts/check_floorplan.tcl,$(TILE_1250_CHECKS)/floorplan_no_limits.log,^FAIL limits:)

# UTILIZATION
$(TILE_1250_CHECKS)/utilization.log: $(TILE_1250)/4_scan.def $(TILE_1250)/final.def scripts/check_utilization.tcl
	@mkdir -p $(@D)
	@echo "$@"; $(tile_1250_check_env) CHECK_STAGE=start CHECK_DEF=$(TILE_1250)/4_scan.def \
	  $(call run_check_openroad,scripts/check_utilization.tcl,$@.start)
	@$(tile_1250_check_env) CHECK_STAGE=final CHECK_DEF=$(TILE_1250)/final.def \
	  $(call run_check_openroad,scripts/check_utilization.tcl,$@.final)
	@cat $@.start $@.final > $@ && rm $@.start $@.final
	@grep -E "^(PASS|FAIL)" $@

tile-1250-check-utilization-bad: $(TILE_1250)/4_scan.def tests/cases/small_core.tcl scripts/check_utilization.tcl
	@mkdir -p $(TILE_1250_CHECKS)
	@$(tile_1250_check_env) CHECK_DEF=$(TILE_1250_CHECKS)/small_core.def \
	  $(call run_check_openroad,tests/cases/small_core.tcl,$(TILE_1250_CHECKS)/small_core.log)
	$(call expect_check_failure,$(tile_1250_check_env) CHECK_STAGE=start CHECK_DEF=$(TILE_1250_CHECKS)/small_core.def,scripts/check_utilization.tcl,$(TILE_1250_CHECKS)/utilization_bad.log,^FAIL utilization start:)

# VT MIX
$(TILE_1250_CHECKS)/vt_mix.log: $(TILE_1250)/final.def scripts/check_vt_mix.tcl
	@mkdir -p $(@D)
	@echo "$@"; $(tile_1250_check_env) CHECK_DEF=$(TILE_1250)/final.def $(call run_check_openroad,scripts/check_vt_mix.tcl,$@)
	@grep -E "^(PASS|FAIL)" $@

tile-1250-check-vt-bad: $(TILE_1250)/final.def tests/cases/slvt_swap.tcl scripts/check_vt_mix.tcl
	@mkdir -p $(TILE_1250_CHECKS)
	@$(tile_1250_check_env) CHECK_DEF=$(TILE_1250_CHECKS)/slvt_swap.def \
	  $(call run_check_openroad,tests/cases/slvt_swap.tcl,$(TILE_1250_CHECKS)/slvt_swap.log)
	$(call expect_check_failure,$(tile_1250_check_env) CHECK_DEF=$(TILE_1250_CHECKS)/slvt_swap.def,scripts/check_vt_mix.tcl,$(TILE_1250_CHECKS)/vt_mix_bad.log,^FAIL slvt:)

# CLOCK
# One corner a session, with the routed tile's parasitics.
$(TILE_1250_CHECKS)/clock_%.log: $(TILE_1250)/final.def $(TILE_1250)/final.spef scripts/check_clock.tcl $(SDC_sdm_tile_1250)
	@mkdir -p $(@D)
	@echo "$@"; $(tile_1250_check_env) LIB_FILES="$(LIB_FILES_$*)" CHECK_CORNER=$* CHECK_DEF=$(TILE_1250)/final.def \
	  CHECK_SPEF=$(TILE_1250)/final.spef $(call run_check_openroad,scripts/check_clock.tcl,$@.tmp)
	@mv $@.tmp $@
	@grep -E "^(corner|PASS|FAIL)" $@

tile-1250-check-clock-bad: $(TILE_1250)/final.def $(TILE_1250)/final.spef tests/cases/slow_clock_buffer.tcl \
                           scripts/check_clock.tcl $(SDC_sdm_tile_1250)
	@mkdir -p $(TILE_1250_CHECKS)
	@$(tile_1250_check_env) CHECK_DEF=$(TILE_1250_CHECKS)/slow_clock_buffer.def \
	  $(call run_check_openroad,tests/cases/slow_clock_buffer.tcl,$(TILE_1250_CHECKS)/slow_clock_buffer.log)
	$(call expect_check_failure,$(tile_1250_check_env) LIB_FILES="$(LIB_FILES_ss)" CHECK_CORNER=ss CHECK_DEF=$(TILE_1250_CHECKS)/slow_clock_buffer.def CHECK_SPEF=$(TILE_1250)/final.spef,scripts/check_clock.tcl,$(TILE_1250_CHECKS)/clock_bad.log,^FAIL skew:)

# SCAN SHIFT
tile_1250_scan_sources = $(TILE_1250_CHECKS)/cells.v models/ICGx1_ASAP7_75t_L.v $(1) scripts/scan_shift_tb.sv

$(TILE_1250_CHECKS)/cells.v: $(LIB_FILES_tt)
	@mkdir -p $(@D)/libs
	@echo "$@"; for lib in $(LIB_FILES_tt); do zcat -f $$lib > $(@D)/libs/$$(basename $$lib .gz); done
	@yosys -q -p "$(foreach lib,$(LIB_FILES_tt),read_liberty -ignore_miss_func $(@D)/libs/$(notdir $(lib:.gz=));) \
	  write_verilog -noattr $@" > $(@D)/cells.log 2>&1 || { tail -n 20 $(@D)/cells.log; exit 1; }

$(TILE_1250_CHECKS)/scan_shift.log: $(TILE_1250_CHECKS)/cells.v $(TILE_1250)/final.v scripts/scan_shift_tb.sv \
                                    models/ICGx1_ASAP7_75t_L.v
	@echo "$@"; $(check_sim) --top scan_shift_tb $(call tile_1250_scan_sources,$(TILE_1250)/final.v) \
	  $(call scan_flops,$(TILE_1250)/final.v) > $@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep -E "^SCAN" $@

tile-1250-check-scan-bad: $(TILE_1250_CHECKS)/cells.v $(TILE_1250)/final.v tests/cases/short_scan_chain.tcl \
                          scripts/scan_shift_tb.sv
	@tclsh tests/cases/short_scan_chain.tcl $(TILE_1250)/final.v $(TILE_1250_CHECKS)/short_chain.v
	@if $(check_sim) --top scan_shift_tb $(call tile_1250_scan_sources,$(TILE_1250_CHECKS)/short_chain.v) \
	  $(call scan_flops,$(TILE_1250_CHECKS)/short_chain.v) > $(TILE_1250_CHECKS)/scan_shift_bad.log 2>&1; then \
	  echo "the scan shift check passed a short chain"; exit 1; \
	fi
	@grep -E "SCAN FAIL" $(TILE_1250_CHECKS)/scan_shift_bad.log

# TOP
# The rules of scripts/checks.mk and scripts/bench.mk in a make of their own, as release 1.1's
# checks run them, on the release 2.0 top with the release 2.0 tile, the 800 ps constraints and
# the patched sources.
slice_1250_kept := $(foreach layout,$(SLICE_1250) $(TILE_1250),$(addprefix $(layout)/,$(layout_steps_1250))) \
                   $(TILE_1250_VIEWS)/ss.done $(TILE_1250_VIEWS)/ff.done $(TILE_1250_VIEWS)/tt.done $(ECO_SRC)/applied

slice_1250_check_make = $(MAKE) --no-print-directory -f Makefile $(addprefix -o ,$(slice_1250_kept)) \
  SLICE_CHECKS=$(SLICE_1250_CHECKS) BENCH_DIR=$(SLICE_1250_CHECKS) \
  SLICE_TOP_NETLIST=$(SLICE_1250)/final.v SLICE_TOP_SPEF=$(SLICE_1250)/final.spef \
  SLICE_TOP_DEF=$(SLICE_1250)/final.def SLICE_SYNTH_NETLIST=$(SLICE_1250)/1_synth.v \
  TILE_NETLIST=$(TILE_1250)/final.v TILE_SPEF=$(TILE_1250)/final.spef TILE_DEF=$(TILE_1250)/final.def \
  TILE_LEF=$(TILE_1250_LEF) SDC_sdm_slice=$(SDC_sdm_slice_1250) \
  SLICE_RTL="$(ECO_RTL)" RESET_TESTBENCH=$(ECO_RESET_TESTBENCH) \
  SLICE_TESTBENCH=$(ECO_SRC)/tb/sdm_tb.sv REFERENCE_MODEL=$(ECO_SRC)/tb/sdm_model_pkg.sv

# The reset cases of release 1.1 need no layout.
slice_1250_source_make = $(MAKE) --no-print-directory -f Makefile -o $(ECO_SRC)/applied ECO_CHECKS=$(SLICE_1250_CHECKS)

SLICE_1250_CHECK_STEPS := slice-1250-check-flat slice-1250-check-channels slice-1250-check-vt slice-1250-check-reset \
                          slice-1250-check-scan slice-1250-check-bench slice-1250-check-sources \
                          slice-1250-check-quantizer
SLICE_1250_CHECK_BAD_STEPS := slice-1250-check-flat-timing-bad slice-1250-check-flat-skew-bad \
                              slice-1250-check-channels-bad slice-1250-check-vt-bad slice-1250-check-reset-bad \
                              slice-1250-check-reset-llr-bad slice-1250-check-scan-bad slice-1250-check-bench-bad \
                              slice-1250-check-sources-bad slice-1250-check-quantizer-bad

.PHONY: slice-1250-checks slice-1250-checks-bad slice-1250-check-inputs $(SLICE_1250_CHECK_STEPS) \
        $(SLICE_1250_CHECK_BAD_STEPS)

# The exhaustive quantizer run is last: it takes 15 to 40 minutes.
slice-1250-checks:
	+@$(call steps_1250,$(MAKE) --no-print-directory -f Makefile,$(SLICE_1250_CHECK_STEPS),$(SLICE_1250))

slice-1250-checks-bad:
	+@$(call steps_1250,$(MAKE) --no-print-directory -f Makefile,$(SLICE_1250_CHECK_BAD_STEPS),$(SLICE_1250))

# INPUTS
slice-1250-check-inputs:
	@mkdir -p $(SLICE_1250_CHECKS)
	@$(call layout_inputs_1250,$(addprefix $(SLICE_1250)/,final.v final.spef final.def 1_synth.v) \
	  $(addprefix $(TILE_1250)/,final.v final.spef final.def) $(TILE_1250_LEF),$(SLICE_1250) $(TILE_1250))
	@[ -e $(ECO_SRC)/applied ] || { echo "FAIL inputs: no $(ECO_SRC) (make eco-src)"; exit 1; }
	@for patch in $(ECO_PATCHES); do \
	  if [ $$patch -nt $(ECO_SRC)/applied ]; then echo "FAIL inputs: $$patch is newer than $(ECO_SRC) (make eco-src)"; exit 1; fi; \
	done

# LAYOUT CHECKS
slice-1250-check-flat: slice-1250-check-inputs
	+@$(slice_1250_check_make) slice-check-flat

slice-1250-check-flat-timing-bad: slice-1250-check-inputs
	+@$(slice_1250_check_make) slice-check-flat-timing-bad

slice-1250-check-flat-skew-bad: slice-1250-check-inputs
	+@$(slice_1250_check_make) slice-check-flat-skew-bad

slice-1250-check-channels: slice-1250-check-inputs
	+@$(slice_1250_check_make) slice-check-channels

slice-1250-check-channels-bad: slice-1250-check-inputs
	+@$(slice_1250_check_make) slice-check-channels-bad

slice-1250-check-vt: slice-1250-check-inputs
	+@$(slice_1250_check_make) slice-check-vt

slice-1250-check-vt-bad: slice-1250-check-inputs
	+@$(slice_1250_check_make) slice-check-vt-bad

# RESET
# The synthesized top is kept with -o, which hides its time from make, so the netlist run is
# made again here whenever the netlist is newer than its log.
slice-1250-check-reset: slice-1250-check-inputs
	@if [ $(SLICE_1250)/1_synth.v -nt $(SLICE_1250_CHECKS)/reset_netlist.log ]; then \
	  rm -f $(SLICE_1250_CHECKS)/reset_netlist.log; \
	fi
	+@$(slice_1250_check_make) slice-check-reset

slice-1250-check-reset-bad:
	+@$(slice_1250_source_make) eco-check-reset-bad

slice-1250-check-reset-llr-bad:
	+@$(slice_1250_source_make) eco-check-reset-llr-bad

# SCAN
slice-1250-check-scan: slice-1250-check-inputs
	+@$(slice_1250_check_make) slice-check-scan

slice-1250-check-scan-bad: slice-1250-check-inputs
	+@$(slice_1250_check_make) slice-check-scan-bad

# WORKLOAD ON THE NETLIST
# The runs are those of scripts/checks.mk. Their figures are judged here against the goals of
# release 2.0's own locked limits, which the rules there do not read.
SLICE_1250_BENCH_LOGS := $(foreach test,$(BENCH_TESTS),$(SLICE_1250_CHECKS)/bench_$(test).log)
slice_1250_bench_sources = $(SLICE_1250_CHECKS)/cells.v models/ICGx1_ASAP7_75t_L.v models/fakeregfile_128x64.sv \
                           $(TILE_1250)/final.v $(1) $(ECO_SRC)/tb/sdm_model_pkg.sv $(ECO_SRC)/tb/sdm_tb.sv

slice-1250-check-bench: slice-1250-check-inputs scripts/check_bench_figures.tcl $(SLICE_1250_LIMITS)
	+@$(slice_1250_check_make) $(SLICE_1250_BENCH_LOGS)
	@tclsh scripts/check_bench_figures.tcl $(SLICE_1250_LIMITS) $(SLICE_1250_BENCH_LOGS) \
	  > $(SLICE_1250_CHECKS)/bench_figures.log.tmp 2>&1 || { cat $(SLICE_1250_CHECKS)/bench_figures.log.tmp; exit 1; }
	@mv $(SLICE_1250_CHECKS)/bench_figures.log.tmp $(SLICE_1250_CHECKS)/bench_figures.log
	@cat $(SLICE_1250_CHECKS)/bench_figures.log

# The netlist with in_valid cut off gives no output at all.
slice-1250-check-bench-bad: slice-1250-check-inputs tests/cases/stuck_input_valid.tcl scripts/check_bench_figures.tcl \
                            $(SLICE_1250_LIMITS)
	+@$(slice_1250_check_make) $(SLICE_1250_CHECKS)/cells.v
	@tclsh tests/cases/stuck_input_valid.tcl $(SLICE_1250)/final.v $(SLICE_1250_CHECKS)/stuck_input_valid.v
	@$(check_sim) --top sdm_tb $(call slice_1250_bench_sources,$(SLICE_1250_CHECKS)/stuck_input_valid.v) +test=workload \
	  > $(SLICE_1250_CHECKS)/bench_bad_workload.log 2>&1; true
	@if tclsh scripts/check_bench_figures.tcl $(SLICE_1250_LIMITS) $(SLICE_1250_CHECKS)/bench_bad_workload.log \
	  > $(SLICE_1250_CHECKS)/bench_bad.log 2>&1; then echo "the figure check passed a netlist without input"; exit 1; fi
	@grep -E "^FAIL run .*out_valid is 0, expected 1" $(SLICE_1250_CHECKS)/bench_bad.log || \
	  { echo "$(SLICE_1250_CHECKS)/bench_bad.log failed without a missing output sample"; exit 1; }
	@grep -E "^FAIL symbols_per_cycle:" $(SLICE_1250_CHECKS)/bench_bad.log || \
	  { echo "$(SLICE_1250_CHECKS)/bench_bad.log failed without a throughput miss"; exit 1; }

slice-1250-check-quantizer: slice-1250-check-inputs
	+@$(slice_1250_check_make) quantizer-exhaustive-netlist

slice-1250-check-quantizer-bad: slice-1250-check-inputs
	+@$(slice_1250_check_make) quantizer-exhaustive-netlist-bad

# SOURCE POINTS OF THE DROP RUN
# The bad input moves the first source point off its strap.
slice-1250-check-sources: $(SLICE_1250_SIGNOFF) scripts/bump_sources.py flow/sdm_slice/settings.tcl
	@python3 scripts/bump_sources.py --check $(SLICE_1250_SIGNOFF)

slice-1250-check-sources-bad: $(SLICE_1250_SIGNOFF) scripts/bump_sources.py flow/sdm_slice/settings.tcl
	@mkdir -p $(SLICE_1250_CHECKS)
	@sed '0,/\["M9", \([0-9.]*\), \([0-9.]*\)\]/s//["M9", 0.5, \2]/' $(SLICE_1250_SIGNOFF) \
	  > $(SLICE_1250_CHECKS)/moved_source.toml
	@! cmp -s $(SLICE_1250_SIGNOFF) $(SLICE_1250_CHECKS)/moved_source.toml || \
	  { echo "$(SLICE_1250_CHECKS)/moved_source.toml moves no source point"; exit 1; }
	@if python3 scripts/bump_sources.py --check $(SLICE_1250_CHECKS)/moved_source.toml \
	  > $(SLICE_1250_CHECKS)/sources_bad.log 2>&1; then \
	  echo "scripts/bump_sources.py passed a bad input ($(SLICE_1250_CHECKS)/moved_source.toml)"; exit 1; fi
	@grep -E "does not hold the \[power\] section" $(SLICE_1250_CHECKS)/sources_bad.log || \
	  { echo "$(SLICE_1250_CHECKS)/sources_bad.log failed without a section mismatch"; exit 1; }
