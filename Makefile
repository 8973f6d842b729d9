.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

include tools/tools.mk

# PLATFORM
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# $(call kit_libs,VT,CORNER): the kit's five Liberty files of one threshold flavour and corner.
kit_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# Synthesis maps to LVT alone, and flops and the clock tree stay LVT. SLVT is left to the
# layout's repair, and the stage reports count it against its limit of 28% of the cells.
LIB_FILES_ss := $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS)
LIB_FILES_ff := $(call kit_libs,LVT,FF) $(call kit_libs,SLVT,FF)
SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
          $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells kept out of every netlist: the platform's narrow sizes, which crowd the pins, flops
# without a scan twin (DFFHQx4), falling-edge and asynchronous flops, latches, and SLVT scan
# flops, since flops stay LVT. Scan flops come in by the scan step, and clock gates only where
# the RTL instantiates them.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDFL* ICG* \
                  SDFH*_ASAP7_75t_SL
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) SDFH*

export PLATFORM_DIR TECH_LEF SC_LEF DONT_USE_CELLS SYNTH_DONT_USE_CELLS NUM_CORES
export SIGNOFF_SDC_DIR := /opt/signoff

# LEVELS
RTL_sdm_tile := rtl/sdm_pkg.sv rtl/sdm_merge.sv rtl/sdm_clock_gate.sv \
                $(sort $(filter-out rtl/sdm_tile.sv,$(wildcard rtl/sdm_tile*.sv))) rtl/sdm_tile.sv
SDC_sdm_tile := constraints/sdm_tile.sdc
CLOCKS_sdm_tile := core_clk
SCAN_ENABLE_sdm_tile := scan_en
SCAN_OUTPUTS_sdm_tile := scan_out

# Environment of every step of one level, from the level's name ($*).
level_env = DESIGN_NAME=$* \
            RTL_FILES="$(RTL_$*)" \
            SDC_FILE=$(CURDIR)/$(SDC_$*) \
            FLOW_DIR=$(CURDIR)/flow/$* \
            RESULTS_DIR=$(CURDIR)/build/$* \
            REPORTS_DIR=$(CURDIR)/build/$*/reports

COMMON_TCL := $(wildcard flow/common/*.tcl)
stage_inputs = $$(SDC_$$*) flow/$$*/settings.tcl $(COMMON_TCL) $(wildcard tools/hooks/*.tcl) build/%/flow.env

# The settings that the steps take from this file go into build/LEVEL/flow.env when make reads
# it, and that file changes only with them, so that a step is redone when one of them changes
# and not on every edit of the Makefile.
LEVELS := sdm_tile
flow_env = "$(RTL_$(1))" "$(LIB_FILES_ss)" "$(LIB_FILES_ff)" "$(SC_LEF)" "$(DONT_USE_CELLS)" \
           "$(SYNTH_DONT_USE_CELLS)" "$(NUM_CORES)"
$(foreach level,$(LEVELS),$(shell mkdir -p build/$(level) && \
  printf '%s\n' $(call flow_env,$(level)) > build/$(level)/flow.env.new && \
  { cmp -s build/$(level)/flow.env.new build/$(level)/flow.env && rm build/$(level)/flow.env.new || \
    mv build/$(level)/flow.env.new build/$(level)/flow.env; }))

.PHONY: all tile tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-abstract \
        tile-abstract-ff tile-equiv tile-early tile-check-floorplan tile-check-floorplan-bad \
        ci-tile clean-tile

all: tile

tile: tile-place tile-abstract tile-equiv tile-early tile-check-floorplan

tile-synth: build/sdm_tile/1_synth.v
tile-floorplan: build/sdm_tile/2_floorplan.odb
tile-pdn: build/sdm_tile/3_pdn.odb
tile-scan: build/sdm_tile/4_scan.odb
tile-place: build/sdm_tile/5_place.odb
tile-abstract: build/sdm_tile/views/ss.done
tile-abstract-ff: build/sdm_tile/views/ff.done
tile-equiv: build/sdm_tile/equiv/passed
tile-early: build/sdm_tile/early/passed
tile-check-floorplan: build/sdm_tile/check_floorplan.log

# CI: synthesis through placement, equivalence, the early sign-off run and the floorplan check.
ci-tile: tile-place tile-equiv tile-early tile-check-floorplan

clean-tile:
	rm -rf build/sdm_tile

# SYNTHESIS
build/%/1_synth.v: $$(RTL_$$*) $$(SDC_$$*) tools/synth.tcl build/%/flow.env
	@mkdir -p build/$*/reports build/$*/logs
	@rm -rf build/$*/1_synth_stages
	@echo "$@"; $(level_env) SYNTH_LIB_FILES="$(call kit_libs,LVT,SS)" $(call run_synth,build/$*/logs/1_synth.log)

# LAYOUT
# Each step reads the checkpoint of the one before and writes its own .odb and .def.
build/%/2_floorplan.odb: build/%/1_synth.v flow/%/floorplan.tcl $(stage_inputs)
	@echo "$@"; $(level_env) LIB_FILES="$(LIB_FILES_ss)" $(call run_layout,flow/$*/floorplan.tcl,build/$*/logs/2_floorplan.log)

build/%/3_pdn.odb: build/%/2_floorplan.odb flow/%/pdn.tcl $(stage_inputs)
	@echo "$@"; $(level_env) LIB_FILES="$(LIB_FILES_ss)" $(call run_layout,flow/$*/pdn.tcl,build/$*/logs/3_pdn.log)

build/%/4_scan.odb: build/%/3_pdn.odb flow/%/scan.tcl $(stage_inputs)
	@echo "$@"; $(level_env) LIB_FILES="$(LIB_FILES_ss)" $(call run_layout,flow/$*/scan.tcl,build/$*/logs/4_scan.log)

build/%/5_place.odb: build/%/4_scan.odb flow/%/place.tcl $(stage_inputs)
	@echo "$@"; $(level_env) LIB_FILES="$(LIB_FILES_ss)" $(call run_layout,flow/$*/place.tcl,build/$*/logs/5_place.log)

# Abstract and timing view of the placed block for the top's trial floorplan, one corner a
# session: build/LEVEL/views/LEVEL.lef and LEVEL_CORNER.lib.
build/%/views/ss.done: build/%/5_place.odb flow/%/abstract.tcl $(stage_inputs)
	@mkdir -p build/$*/views
	@echo "$@"; $(level_env) LIB_FILES="$(LIB_FILES_ss)" VIEW_CORNER=ss BLOCK_VIEW=1 \
	  $(call run_layout,flow/$*/abstract.tcl,build/$*/logs/6_abstract_ss.log)
	@touch $@

build/%/views/ff.done: build/%/5_place.odb flow/%/abstract.tcl $(stage_inputs)
	@mkdir -p build/$*/views
	@echo "$@"; $(level_env) LIB_FILES="$(LIB_FILES_ff)" VIEW_CORNER=ff BLOCK_VIEW=1 \
	  $(call run_layout,flow/$*/abstract.tcl,build/$*/logs/6_abstract_ff.log)
	@touch $@

# EQUIVALENCE
# The last netlist of the flow against the RTL, with scan_en held low and the scan outputs,
# which the RTL ties low, left out of the comparison.
build/%/equiv/passed: build/%/5_place.odb $$(RTL_$$*) tools/equiv.sh tools/drop_ports.tcl build/%/flow.env
	@echo "$@"; $(level_env) EQUIV_LIB_FILES="$(LIB_FILES_ss)" EQUIV_CLOCKS="$(CLOCKS_$*)" \
	  EQUIV_REMOVED_PORTS="$(SCAN_OUTPUTS_$*)" EQUIV_HELD="$(SCAN_ENABLE_$*)=0" EQUIV_BUDGET_S=1800 \
	  EQUIV_HINTS=build/$*/1_synth_stages \
	  $(call run_equiv,build/$*/5_place.v,build/$*/equiv,build/$*/logs/7_equiv.log)
	@touch $@

# CHECKS
build/%/early/passed: build/%/5_place.odb signoff/%.toml signoff/%.limits.toml designs/%.json $$(SDC_$$*)
	@echo "$@"; signoff run -j $(NUM_CORES) signoff/$*.toml --early build/$*/5_place.def --out build/$*/early \
	  > build/$*/logs/8_early.log 2>&1 || { tail -n 40 build/$*/logs/8_early.log; exit 1; }
	@tail -n 1 build/$*/logs/8_early.log
	@touch $@

build/%/check_floorplan.log: build/%/5_place.odb scripts/check_floorplan.tcl flow/%/settings.tcl signoff/%.limits.toml
	@echo "$@"; $(level_env) $(call run_openroad,scripts/check_floorplan.tcl,$@.tmp)
	@mv $@.tmp $@
	@grep -E "^(PASS|FAIL|FLOORPLAN)" $@

# The check must fail on a tile with a pin on the north edge and cut scan chains.
BAD_FLOORPLAN_ENV := DESIGN_NAME=sdm_tile FLOW_DIR=$(CURDIR)/flow/sdm_tile RESULTS_DIR=$(CURDIR)/build/sdm_tile \
                     CHECK_DEF=$(CURDIR)/build/sdm_tile/bad_floorplan.def

tile-check-floorplan-bad: build/sdm_tile/5_place.odb tests/cases/bad_floorplan.tcl scripts/check_floorplan.tcl
	@$(BAD_FLOORPLAN_ENV) $(call run_openroad,tests/cases/bad_floorplan.tcl,build/sdm_tile/logs/bad_floorplan.log)
	@if $(BAD_FLOORPLAN_ENV) $(openroad_cmd) scripts/check_floorplan.tcl > build/sdm_tile/logs/check_floorplan_bad.log 2>&1; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; \
	fi
	@grep -E "^FAIL|CHECK FAIL" build/sdm_tile/logs/check_floorplan_bad.log
