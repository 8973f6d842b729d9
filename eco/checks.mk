# RELEASE 1.1 CHECKS
# The top's project checks and their bad inputs on the ECO's layout, by the rules of
# scripts/checks.mk and scripts/bench.mk in a make of their own. They read release 1.0's tile and
# the patched sources, and write to build/checks_eco. With ECO_LAYOUT=build/sdm_slice and another
# ECO_CHECKS they run on release 1.0's layout, where the patched reset check and bench must fail.
# This file is read after eco/eco.mk, by the Makefile or with make -f Makefile -f eco/checks.mk.
# Read once: eco-checks runs make again with this file, which the Makefile may include as well.
ifndef eco_checks_read
eco_checks_read := 1
eco_checks_file := $(lastword $(MAKEFILE_LIST))

ECO_LAYOUT ?= build/sdm_slice_eco
ECO_CHECKS ?= build/checks_eco
ECO_SIGNOFF := signoff/sdm_slice_eco.toml
ECO_RTL := $(addprefix $(ECO_SRC)/,$(SLICE_RTL))
ECO_RESET_TESTBENCH := $(ECO_SRC)/scripts/reset_x_tb.sv
ECO_LAYOUT_FILES := $(addprefix $(ECO_LAYOUT)/,final.v final.spef final.def)

# Files of the patched copy that these checks read; a patch to any other file fails the inputs
# step, because the rules below would still read release 1.0's.
ECO_READ := $(SLICE_RTL) tb/sdm_tb.sv tb/sdm_model_pkg.sv scripts/reset_x_tb.sv tests/cases/valid_without_reset.tcl

# The checks read the layouts and the tile's views as they stand, and make never remakes them
# here (-o), even where a script of their flow is newer.
eco_kept_layouts := $(ECO_LAYOUT)/8_final.odb $(ECO_LAYOUT)/1_synth.v build/sdm_tile/8_final.odb \
                    $(TILE_VIEWS)/ss.done $(TILE_VIEWS)/ff.done $(TILE_VIEWS)/tt.done

eco_check_make = $(MAKE) --no-print-directory -f Makefile $(addprefix -o ,$(eco_kept_layouts)) \
  SLICE_CHECKS=$(ECO_CHECKS) BENCH_DIR=$(ECO_CHECKS) \
  SLICE_TOP_NETLIST=$(ECO_LAYOUT)/final.v SLICE_TOP_SPEF=$(ECO_LAYOUT)/final.spef \
  SLICE_TOP_DEF=$(ECO_LAYOUT)/final.def SLICE_SYNTH_NETLIST=$(ECO_LAYOUT)/1_synth.v \
  SLICE_RTL="$(ECO_RTL)" RESET_TESTBENCH=$(ECO_RESET_TESTBENCH) \
  SLICE_TESTBENCH=$(ECO_SRC)/tb/sdm_tb.sv REFERENCE_MODEL=$(ECO_SRC)/tb/sdm_model_pkg.sv
eco_self_make = $(MAKE) --no-print-directory -f Makefile -f $(eco_checks_file)

# $(call eco_steps,TARGETS): every target in turn, each timed, even when one before failed.
eco_steps = passed=0; failed=""; \
  for step in $(1); do \
    echo "== $$step"; start=$$(date +%s); \
    if $(eco_self_make) $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
    echo "== $$step: $$(( $$(date +%s) - start )) s"; \
  done; \
  echo "$@ on $(ECO_LAYOUT): $$passed passed$${failed:+, failed:}$$failed"; \
  test -z "$$failed"

ECO_CHECK_STEPS := eco-check-flat eco-check-channels eco-check-vt eco-check-reset eco-check-scan eco-check-bench \
                   eco-check-sources eco-check-quantizer
ECO_CHECK_BAD_STEPS := eco-check-flat-timing-bad eco-check-flat-skew-bad eco-check-channels-bad eco-check-vt-bad \
                       eco-check-reset-bad eco-check-reset-llr-bad eco-check-scan-bad eco-check-bench-bad \
                       eco-check-sources-bad eco-check-quantizer-bad

.PHONY: eco-checks eco-checks-bad eco-check-inputs eco-check-reset-rtl $(ECO_CHECK_STEPS) $(ECO_CHECK_BAD_STEPS)

# The exhaustive quantizer run is last: it takes about 40 minutes.
eco-checks: $(ECO_SRC)/applied
	+@$(call eco_steps,$(ECO_CHECK_STEPS))

eco-checks-bad: $(ECO_SRC)/applied
	+@$(call eco_steps,$(ECO_CHECK_BAD_STEPS))

# INPUTS
eco-check-inputs: $(ECO_SRC)/applied
	@mkdir -p $(ECO_CHECKS)
	@missing=""; \
	for file in $(ECO_LAYOUT_FILES) $(TILE_NETLIST) $(TILE_SPEF) $(TILE_DEF) $(TILE_LEF); do \
	  [ -s $$file ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "FAIL inputs: no$$missing"; exit 1; fi
	@patched=""; \
	for file in $$(cd $(ECO_SRC) && find $(ECO_COPIED) -type f | sort); do \
	  cmp -s $(ECO_SRC)/$$file $$file || patched="$$patched $$file"; \
	done; \
	for file in $$patched; do \
	  case " $(ECO_READ) " in *" $$file "*) ;; *) echo "FAIL inputs: $$file is patched and not read"; exit 1;; esac; \
	done; \
	echo "inputs: $(ECO_LAYOUT), patched$$patched"

# LAYOUT CHECKS
eco-check-flat: eco-check-inputs
	+@$(eco_check_make) slice-check-flat

eco-check-flat-timing-bad: eco-check-inputs
	+@$(eco_check_make) slice-check-flat-timing-bad

eco-check-flat-skew-bad: eco-check-inputs
	+@$(eco_check_make) slice-check-flat-skew-bad

eco-check-channels: eco-check-inputs
	+@$(eco_check_make) slice-check-channels

eco-check-channels-bad: eco-check-inputs
	+@$(eco_check_make) slice-check-channels-bad

eco-check-vt: eco-check-inputs
	+@$(eco_check_make) slice-check-vt

eco-check-vt-bad: eco-check-inputs
	+@$(eco_check_make) slice-check-vt-bad

# RESET
# The patched check: control outputs known, and out_llr zero in every cycle with out_valid low.
# The netlist run reads the ECO's reference netlist, release 1.0's synthesized top with the edit.
eco-check-reset: eco-check-inputs
	@[ -s $(ECO_LAYOUT)/1_synth.v ] || { echo "FAIL inputs: no $(ECO_LAYOUT)/1_synth.v"; exit 1; }
	+@$(eco_check_make) slice-check-reset

# The patched check on the patched RTL alone, which needs no layout (CI).
eco-check-reset-rtl: $(ECO_SRC)/applied
	+@$(eco_check_make) $(ECO_CHECKS)/reset_rtl.log

# The control line without its reset must fail on out_valid before any other output.
eco-check-reset-bad: $(ECO_SRC)/applied
	@mkdir -p $(ECO_CHECKS)
	@tclsh $(ECO_SRC)/tests/cases/valid_without_reset.tcl $(ECO_SRC)/rtl/sdm_control_line.sv \
	  $(ECO_CHECKS)/sdm_control_line.sv
	@if $(check_sim) --top reset_x_tb \
	  $(patsubst $(ECO_SRC)/rtl/sdm_control_line.sv,$(ECO_CHECKS)/sdm_control_line.sv,$(ECO_RTL)) \
	  $(ECO_SRC)/models/ICGx1_ASAP7_75t_L.v $(ECO_SRC)/models/fakeregfile_128x64.sv $(ECO_RESET_TESTBENCH) \
	  > $(ECO_CHECKS)/reset_bad.log 2>&1; then echo "the reset check passed a control line without reset"; exit 1; fi
	@grep -m 1 "^FAIL" $(ECO_CHECKS)/reset_bad.log | grep "^FAIL unknown: out_valid" || \
	  { echo "$(ECO_CHECKS)/reset_bad.log does not report out_valid first"; exit 1; }
	@grep -E "X CHECK FAIL" $(ECO_CHECKS)/reset_bad.log

# Release 1.0's RTL holds the last LLRs and starts them unknown, so the check must fail there on
# out_llr alone, with every control output known.
eco-check-reset-llr-bad: $(ECO_SRC)/applied
	@mkdir -p $(ECO_CHECKS)
	@if $(check_sim) --top reset_x_tb $(SLICE_RTL) models/ICGx1_ASAP7_75t_L.v models/fakeregfile_128x64.sv \
	  $(ECO_RESET_TESTBENCH) > $(ECO_CHECKS)/reset_llr_bad.log 2>&1; then \
	  echo "the reset check passed release 1.0's output register"; exit 1; fi
	@grep -m 1 "^FAIL" $(ECO_CHECKS)/reset_llr_bad.log | grep "^FAIL llr: out_llr" || \
	  { echo "$(ECO_CHECKS)/reset_llr_bad.log does not fail on out_llr first"; exit 1; }
	@grep -E "X CHECK FAIL: 0 unknown control outputs" $(ECO_CHECKS)/reset_llr_bad.log || \
	  { echo "$(ECO_CHECKS)/reset_llr_bad.log has unknown control outputs"; exit 1; }

# SCAN AND BENCH
eco-check-scan: eco-check-inputs
	+@$(eco_check_make) slice-check-scan

eco-check-scan-bad: eco-check-inputs
	+@$(eco_check_make) slice-check-scan-bad

eco-check-bench: eco-check-inputs
	+@$(eco_check_make) slice-check-bench

eco-check-bench-bad: eco-check-inputs
	+@$(eco_check_make) slice-check-bench-bad

eco-check-quantizer: eco-check-inputs
	+@$(eco_check_make) quantizer-exhaustive-netlist

eco-check-quantizer-bad: eco-check-inputs
	+@$(eco_check_make) quantizer-exhaustive-netlist-bad

# SOURCE POINTS OF THE DROP RUN
eco-check-sources: $(ECO_SIGNOFF) scripts/bump_sources.py flow/sdm_slice/settings.tcl
	@python3 scripts/bump_sources.py --check $(ECO_SIGNOFF)

eco-check-sources-bad: $(ECO_SIGNOFF) scripts/bump_sources.py flow/sdm_slice/settings.tcl
	@mkdir -p $(ECO_CHECKS)
	@sed '0,/\["M9", \([0-9.]*\), \([0-9.]*\)\]/s//["M9", 0.5, \2]/' $(ECO_SIGNOFF) > $(ECO_CHECKS)/moved_source.toml
	@if python3 scripts/bump_sources.py --check $(ECO_CHECKS)/moved_source.toml; then \
	  echo "scripts/bump_sources.py passed a bad input ($(ECO_CHECKS)/moved_source.toml)"; exit 1; fi

endif
