# RELEASE 1.1
# Release 1.1 is an ECO of release 1.0's routed top. The sources of 1.0 stay as they are, and
# the patches in eco/ are applied to a copy of them in build/eco/src, which the ECO's sign-off
# configuration and checks read.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb models scripts tests

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(foreach folder,$(ECO_COPIED),$(shell find $(folder) -type f))
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "$@: $(ECO_PATCHES)"

# LAYOUT
# The ECO stage reads release 1.0's final database and parasitics, and writes the ECO's in the
# same names (8_final.odb, final.def, final.v, final.spef, final.sdc) to build/sdm_slice_eco.
ECO := build/sdm_slice_eco
eco_env = RESULTS_DIR=$(CURDIR)/$(ECO) REPORTS_DIR=$(CURDIR)/$(ECO)/reports \
          ECO_START_DB=$(CURDIR)/$(SLICE)/8_final.odb ECO_START_SPEF=$(CURDIR)/$(SLICE)/final.spef

.PHONY: eco eco-layout eco-gds
eco: eco-gds
eco-layout: $(ECO)/8_final.odb
eco-gds: $(ECO)/final.gds $(ECO)/1_synth.v

$(ECO)/8_final.odb: build/%_eco/8_final.odb: build/%/8_final.odb build/%/final.spef flow/%/eco.tcl flow/%/eco_edit.tcl \
                    $(slice_clock_inputs)
	@mkdir -p $(ECO)/reports $(ECO)/logs
	@echo "$@"; $(level_env) $(slice_two_corners) $(eco_env) $(call run_layout,flow/$*/eco.tcl,$(ECO)/logs/9_eco.log)

$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef $(ECO)/final.sdc: $(ECO)/8_final.odb ;

# REFERENCE NETLIST
$(ECO)/1_synth.v: build/%_eco/1_synth.v: build/%/1_synth.v flow/%/eco_reference.tcl flow/%/eco_edit.tcl $(slice_inputs)
	@mkdir -p $(ECO)/reports $(ECO)/logs
	@echo "$@"; $(level_env) $(slice_env) $(eco_env) ECO_START_NETLIST=$(CURDIR)/$< \
	  $(call run_layout,flow/$*/eco_reference.tcl,$(ECO)/logs/9_eco_reference.log)
	@grep -E "^(replaced|removed|  )" $(ECO)/logs/9_eco_reference.log

# GDS
# As release 1.0's, from the ECO's DEF.
$(ECO)/final.gds: $(ECO)/final.def flow/common/stream.py $(TILE_GDS)
	@echo "$@"; klayout -zz -r flow/common/stream.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(abspath $(TECH_LEF) $(SLICE_LEF))" \
	  -rd gds="$(SC_GDS) $(TILE_GDS)" -rd empty=fakeregfile_128x64 -rd routed=$< -rd top=sdm_slice -rd out=$@ \
	  > $(ECO)/logs/9_gds.log 2>&1 || { tail -n 20 $(ECO)/logs/9_gds.log; exit 1; }
	@tail -n 1 $(ECO)/logs/9_gds.log

# SIGN-OFF
# The ECO's own configuration, with the top's locked limits, its frozen table against release
# 1.0's routed top and the ECO's size goals. The tile's run must have passed, as for 1.0.
.PHONY: eco-signoff eco-signoff-record
eco_signoff_inputs = $(ECO)/final.gds $(ECO)/final.def $(ECO)/1_synth.v $(ECO_SRC)/applied $(SLICE)/final.def \
                     $(slice_signoff_inputs)

eco-signoff: $(eco_signoff_inputs)
	signoff run -j $(NUM_CORES) $(SIGNOFF_FLAGS) signoff/sdm_slice_eco.toml > $(ECO)/logs/10_signoff.log 2>&1; \
	  status=$$?; tail -n 3 $(ECO)/logs/10_signoff.log; exit $$status

eco-signoff-record: $(eco_signoff_inputs)
	signoff run -j $(NUM_CORES) --record signoff/sdm_slice_eco.toml > $(ECO)/logs/10_signoff.log 2>&1; \
	  status=$$?; tail -n 3 $(ECO)/logs/10_signoff.log; exit $$status

# FROZEN LIST
# The frozen table's exceptions must be the cells that the ECO stage replaced or removed. The bad
# input is the configuration with the first of them left out.
.PHONY: eco-check-frozen eco-check-frozen-bad
eco-check-frozen: eco/check_frozen_list.py signoff/sdm_slice_eco.toml $(ECO)/8_final.odb
	@python3 eco/check_frozen_list.py signoff/sdm_slice_eco.toml $(ECO)/reports/eco_cells.rpt

eco-check-frozen-bad: eco/check_frozen_list.py signoff/sdm_slice_eco.toml $(ECO)/8_final.odb
	@mkdir -p build/checks_eco
	@sed '0,/^  "\([^"]*\)", /s///' signoff/sdm_slice_eco.toml > build/checks_eco/short_frozen_list.toml
	@if python3 eco/check_frozen_list.py build/checks_eco/short_frozen_list.toml $(ECO)/reports/eco_cells.rpt \
	  > build/checks_eco/frozen_list_bad.log; then echo "the frozen list check passed a short list"; exit 1; fi
	@grep -E "^FAIL not listed in \[frozen\] except: " build/checks_eco/frozen_list_bad.log || \
	  { echo "build/checks_eco/frozen_list_bad.log failed without naming the left-out cell"; exit 1; }

# CONTINUOUS INTEGRATION
# Lock, design and bench of the ECO's configuration, on the patched sources. Coverage and
# mutants of these sources run in release 2.0's configurations.
.PHONY: ci-function-sdm_slice_eco
ci-function-sdm_slice_eco: signoff/sdm_slice_eco.toml signoff/sdm_slice.limits.toml designs/sdm_slice_eco.json \
                           $(ECO_SRC)/applied
	@mkdir -p build/ci
	@signoff run -j $(NUM_CORES) signoff/sdm_slice_eco.toml --only lock,design,bench \
	  --out build/ci/sdm_slice_eco_function > build/ci/sdm_slice_eco_function.log 2>&1 || \
	  { tail -n 40 build/ci/sdm_slice_eco_function.log; exit 1; }
	@grep -E "^(FIGURE|SIGNOFF)|figure" build/ci/sdm_slice_eco_function.log | tail -n 5
