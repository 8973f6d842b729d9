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
LIB_FILES_tt := $(call kit_libs,LVT,TT) $(call kit_libs,SLVT,TT)
SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
          $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SC_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
          $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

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

# A level's locked limits: its own file, or the file that its make file names in LIMITS_LEVEL
# (release 2.1's levels include release 2.0's).
limits_of = $(or $(LIMITS_$(1)),signoff/$(1).limits.toml)

# Inputs of every layout step. The levels' make files use them in their rules, so they come first.
# The list is written out, so that a script of its own in flow/common (the hand-off views) makes
# no step stale.
COMMON_TCL := flow/common/setup.tcl flow/common/report.tcl flow/common/clock.tcl flow/common/scan.tcl
# Each level's steps depend on the hooks that they source.
HOOKS_sdm_tile := tools/hooks/constraints.tcl
HOOKS_sdm_slice := tools/hooks/constraints.tcl tools/hooks/slice_repair.tcl tools/hooks/plain_timing.tcl
stage_inputs = $$(SDC_$$*) flow/$$*/settings.tcl $(COMMON_TCL) $$(HOOKS_$$*) build/%/flow.env

include flow/sdm_slice/slice.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/bench.mk
include eco/eco.mk
include eco/bench.mk
include eco/views.mk
include eco/checks.mk
include flow/sdm_tile_1250/tile.mk
include flow/sdm_slice_1250/slice.mk
include scripts/checks_1250.mk
include scripts/views_1250.mk
include flow/sdm_tile_1250_si/tile.mk
include flow/sdm_slice_1250_si/slice.mk
include scripts/crosstalk.mk
include scripts/checks_1250_si.mk scripts/views_1250_si.mk

# Environment of every step of one level, from the level's name ($*).
level_env = DESIGN_NAME=$(or $(DESIGN_$*),$*) \
            RTL_FILES="$(RTL_$*)" \
            SDC_FILE=$(CURDIR)/$(SDC_$*) \
            FLOW_DIR=$(CURDIR)/flow/$* \
            RESULTS_DIR=$(CURDIR)/build/$* \
            REPORTS_DIR=$(CURDIR)/build/$*/reports


# The settings that the steps take from this file go into build/LEVEL/flow.env when make reads
# it, and that file changes only with them, so that a step is redone when one of them changes
# and not on every edit of the Makefile.
LEVELS := sdm_tile sdm_slice sdm_tile_1250 sdm_slice_1250 sdm_tile_1250_si sdm_slice_1250_si
flow_env = "$(RTL_$(1))" "$(LIB_FILES_ss)" "$(LIB_FILES_ff)" "$(SC_LEF)" "$(DONT_USE_CELLS)" \
           "$(SYNTH_DONT_USE_CELLS)" "$(NUM_CORES)"
$(foreach level,$(LEVELS),$(shell mkdir -p build/$(level) && \
  printf '%s\n' $(call flow_env,$(level)) > build/$(level)/flow.env.new && \
  { cmp -s build/$(level)/flow.env.new build/$(level)/flow.env && rm build/$(level)/flow.env.new || \
    mv build/$(level)/flow.env.new build/$(level)/flow.env; }))

.PHONY: all tile tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-cts tile-route \
        tile-final tile-gds tile-views tile-equiv tile-early tile-check-floorplan \
        tile-check-floorplan-bad tile-checks tile-checks-bad tile-check-utilization \
        tile-check-utilization-bad tile-check-vt tile-check-vt-bad tile-check-clock \
        tile-check-clock-bad tile-check-scan tile-check-scan-bad tile-signoff tile-signoff-record ci-tile \
        clean-tile

all: tile

tile: tile-gds tile-views tile-equiv tile-early tile-check-floorplan tile-checks

tile-synth: build/sdm_tile/1_synth.v
tile-floorplan: build/sdm_tile/2_floorplan.odb
tile-pdn: build/sdm_tile/3_pdn.odb
tile-scan: build/sdm_tile/4_scan.odb
tile-place: build/sdm_tile/5_place.odb
tile-cts: build/sdm_tile/6_cts.odb
tile-route: build/sdm_tile/7_route.odb
tile-final: build/sdm_tile/8_final.odb
tile-gds: build/sdm_tile/final.gds
tile-views: build/sdm_tile/views/ss.done build/sdm_tile/views/ff.done build/sdm_tile/views/tt.done
tile-equiv: build/sdm_tile/equiv/passed
tile-early: build/sdm_tile/early/passed
tile-check-floorplan: build/sdm_tile/check_floorplan.log
tile-checks: tile-check-utilization tile-check-vt tile-check-clock tile-check-scan
tile-checks-bad: tile-check-floorplan-bad tile-check-utilization-bad tile-check-vt-bad tile-check-clock-bad \
                 tile-check-scan-bad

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

# From the tree on, steps time the slow and the fast corner together.
two_corners = LIB_FILES="$(LIB_FILES_ss)" FAST_LIB_FILES="$(LIB_FILES_ff)"

build/%/6_cts.odb: build/%/5_place.odb flow/%/cts.tcl flow/common/clock.tcl $(stage_inputs)
	@echo "$@"; $(level_env) $(two_corners) $(call run_layout,flow/$*/cts.tcl,build/$*/logs/6_cts.log)

build/%/7_route.odb: build/%/6_cts.odb flow/%/route.tcl $(stage_inputs)
	@echo "$@"; $(level_env) $(two_corners) $(call run_layout,flow/$*/route.tcl,build/$*/logs/7_route.log)

# The final step writes 8_final.odb, final.def, final.v, final.spef and final.sdc.
build/%/8_final.odb: build/%/7_route.odb flow/%/finish.tcl $(stage_inputs)
	@echo "$@"; $(level_env) $(two_corners) $(call run_layout,flow/$*/finish.tcl,build/$*/logs/8_final.log)

build/%/final.def build/%/final.v build/%/final.spef build/%/final.sdc: build/%/8_final.odb ;

# GDS
# The routed DEF with the kit's cell layouts; the tile holds no macro.
build/%/final.gds: build/%/final.def flow/common/stream.py
	@echo "$@"; klayout -zz -r flow/common/stream.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF)" \
	  -rd gds="$(SC_GDS)" -rd routed=$< -rd top=$(or $(DESIGN_$*),$*) -rd out=$@ > build/$*/logs/8_gds.log 2>&1 || \
	  { tail -n 20 build/$*/logs/8_gds.log; exit 1; }
	@test -s $@ || { echo "$@ was not written"; tail -n 20 build/$*/logs/8_gds.log; exit 1; }
	@tail -n 1 build/$*/logs/8_gds.log

# HAND-OFF VIEWS
# LEF and Liberty of the routed block, one corner a session, from the constraints without
# drivers (BLOCK_VIEW): build/LEVEL/views/LEVEL.lef and LEVEL_CORNER.lib.
# $(call make_view,CORNER)
define make_view
@mkdir -p build/$*/views
@echo "$@"; $(level_env) LIB_FILES="$(LIB_FILES_$(1))" VIEW_CORNER=$(1) BLOCK_VIEW=1 \
  $(call run_layout,flow/$*/views.tcl,build/$*/logs/9_views_$(1).log)
@touch $@ && for view in build/$*/views/$(or $(DESIGN_$*),$*)_$(1).lib $(if $(filter ss,$(1)),build/$*/views/$(or $(DESIGN_$*),$*).lef); do \
  if [ -f $$view ]; then touch -r $@ $$view; fi; \
done
endef
view_inputs = build/%/8_final.odb flow/%/views.tcl flow/common/clock.tcl $(stage_inputs)

build/%/views/ss.done: $(view_inputs)
	$(call make_view,ss)

build/%/views/ff.done: $(view_inputs)
	$(call make_view,ff)

build/%/views/tt.done: $(view_inputs)
	$(call make_view,tt)

# The views by name, for the top's steps that read them. Each session's views take the time of
# its .done file, so that they are not older than it. Only the slow session writes the LEF, and
# only it may move the LEF's time, or every later view would make the top's layout stale.
build/sdm_tile/views/sdm_tile.lef: build/sdm_tile/views/ss.done ;
build/sdm_tile/views/sdm_tile_%.lib: build/sdm_tile/views/%.done ;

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
build/%/early/passed: build/%/5_place.odb signoff/%.toml $$(call limits_of,$$*) designs/%.json $$(SDC_$$*)
	@echo "$@"; signoff run -j $(NUM_CORES) signoff/$*.toml --early build/$*/5_place.def --out build/$*/early \
	  > build/$*/logs/8_early.log 2>&1 || { tail -n 40 build/$*/logs/8_early.log; exit 1; }
	@tail -n 1 build/$*/logs/8_early.log
	@touch $@

# The floorplan check reads the layers from the level's own locked limits.
build/%/check_floorplan.log: build/%/5_place.odb scripts/check_floorplan.tcl flow/%/settings.tcl $$(call limits_of,$$*)
	@echo "$@"; $(level_env) LIMITS_FILE=$(CURDIR)/$(call limits_of,$*) $(call run_openroad,scripts/check_floorplan.tcl,$@.tmp)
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
	@grep -E "^FAIL pin_edge:" build/sdm_tile/logs/check_floorplan_bad.log || \
	  { echo "the floorplan check failed without finding the moved pin"; exit 1; }
	@grep -E "^FAIL scan_chains:" build/sdm_tile/logs/check_floorplan_bad.log || \
	  { echo "the floorplan check failed without finding the cut scan chain"; exit 1; }
	@grep -E "CHECK FAIL" build/sdm_tile/logs/check_floorplan_bad.log

# PROJECT CHECKS
# Targets of the specification that sign-off does not measure at the tile, on the routed tile.
# Each check must fail on its bad input under tests/cases, which tile-checks-bad shows.
CHECKS := build/sdm_tile/checks
check_env = DESIGN_NAME=sdm_tile RESULTS_DIR=$(CURDIR)/build/sdm_tile SDC_FILE=$(CURDIR)/$(SDC_sdm_tile)

# $(call expect_failure,VARIABLES,SCRIPT,LOG,PATTERN): the check must fail on a bad input, with a
# FAIL line that matches PATTERN, so that it fails for the reason that the bad input plants.
define expect_failure
@if $(check_env) $(1) $(openroad_cmd) $(2) > $(3) 2>&1; then echo "$(2) passed a bad input ($(3))"; exit 1; fi
@grep -E "$(4)" $(3) || { echo "$(3) failed without a line matching '$(4)'"; exit 1; }
endef

tile-check-utilization: $(CHECKS)/utilization.log
tile-check-vt: $(CHECKS)/vt_mix.log
tile-check-clock: $(CHECKS)/clock_ss.log $(CHECKS)/clock_ff.log
tile-check-scan: $(CHECKS)/scan_shift.log

# UTILIZATION
$(CHECKS)/utilization.log: build/sdm_tile/4_scan.odb build/sdm_tile/final.def scripts/check_utilization.tcl
	@mkdir -p $(@D)
	@echo "$@"; $(check_env) CHECK_STAGE=start CHECK_DEF=build/sdm_tile/4_scan.def \
	  $(call run_openroad,scripts/check_utilization.tcl,$@.start)
	@$(check_env) CHECK_STAGE=final CHECK_DEF=build/sdm_tile/final.def $(call run_openroad,scripts/check_utilization.tcl,$@.final)
	@cat $@.start $@.final > $@ && rm $@.start $@.final
	@grep -E "^(PASS|FAIL)" $@

tile-check-utilization-bad: build/sdm_tile/4_scan.odb tests/cases/small_core.tcl scripts/check_utilization.tcl
	@mkdir -p $(CHECKS)
	@$(check_env) CHECK_DEF=$(CHECKS)/small_core.def $(call run_openroad,tests/cases/small_core.tcl,$(CHECKS)/small_core.log)
	$(call expect_failure,CHECK_STAGE=start CHECK_DEF=$(CHECKS)/small_core.def,scripts/check_utilization.tcl,$(CHECKS)/utilization_bad.log,^FAIL utilization start:)

# VT MIX
$(CHECKS)/vt_mix.log: build/sdm_tile/final.def scripts/check_vt_mix.tcl
	@mkdir -p $(@D)
	@echo "$@"; $(check_env) CHECK_DEF=build/sdm_tile/final.def $(call run_openroad,scripts/check_vt_mix.tcl,$@)
	@grep -E "^(PASS|FAIL)" $@

tile-check-vt-bad: build/sdm_tile/final.def tests/cases/slvt_swap.tcl scripts/check_vt_mix.tcl
	@mkdir -p $(CHECKS)
	@$(check_env) CHECK_DEF=$(CHECKS)/slvt_swap.def $(call run_openroad,tests/cases/slvt_swap.tcl,$(CHECKS)/slvt_swap.log)
	$(call expect_failure,CHECK_DEF=$(CHECKS)/slvt_swap.def,scripts/check_vt_mix.tcl,$(CHECKS)/vt_mix_bad.log,^FAIL slvt:)

# CLOCK
# One corner a session, with the routed tile's parasitics.
$(CHECKS)/clock_%.log: build/sdm_tile/final.def build/sdm_tile/final.spef scripts/check_clock.tcl $(SDC_sdm_tile)
	@mkdir -p $(@D)
	@echo "$@"; $(check_env) LIB_FILES="$(LIB_FILES_$*)" CHECK_CORNER=$* CHECK_DEF=build/sdm_tile/final.def \
	  CHECK_SPEF=build/sdm_tile/final.spef $(call run_openroad,scripts/check_clock.tcl,$@.tmp)
	@mv $@.tmp $@
	@grep -E "^(corner|PASS|FAIL)" $@

tile-check-clock-bad: build/sdm_tile/final.def build/sdm_tile/final.spef tests/cases/slow_clock_buffer.tcl \
                      scripts/check_clock.tcl
	@mkdir -p $(CHECKS)
	@$(check_env) CHECK_DEF=$(CHECKS)/slow_clock_buffer.def \
	  $(call run_openroad,tests/cases/slow_clock_buffer.tcl,$(CHECKS)/slow_clock_buffer.log)
	$(call expect_failure,LIB_FILES="$(LIB_FILES_ss)" CHECK_CORNER=ss CHECK_DEF=$(CHECKS)/slow_clock_buffer.def \
	  CHECK_SPEF=build/sdm_tile/final.spef,scripts/check_clock.tcl,$(CHECKS)/clock_bad.log,^FAIL skew:)

# SCAN SHIFT
# The routed netlist with cell models made from the kit's Liberty and our clock gate model. Each
# chain must give back a random pattern after exactly its length in shift cycles.
SCAN := build/sdm_tile/scan
SCAN_LIBS := $(LIB_FILES_tt)
scan_sources = $(SCAN)/cells.v models/ICGx1_ASAP7_75t_L.v $(1) scripts/scan_shift_tb.sv
scan_flops = +scan_flops=$$(grep -cE '^ *SDFH' $(1))

$(SCAN)/cells.v: $(SCAN_LIBS)
	@mkdir -p $(@D)/libs
	@echo "$@"; for lib in $(SCAN_LIBS); do zcat -f $$lib > $(@D)/libs/$$(basename $$lib .gz); done
	@yosys -q -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(@D)/libs/$(notdir $(lib:.gz=));) \
	  write_verilog -noattr $@" > $(@D)/cells.log 2>&1 || { tail -n 20 $(@D)/cells.log; exit 1; }

$(CHECKS)/scan_shift.log: $(SCAN)/cells.v build/sdm_tile/final.v scripts/scan_shift_tb.sv models/ICGx1_ASAP7_75t_L.v
	@mkdir -p $(@D)
	@echo "$@"; $(sim_cmd) --top scan_shift_tb $(call scan_sources,build/sdm_tile/final.v) \
	  $(call scan_flops,build/sdm_tile/final.v) > $@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep -E "^SCAN" $@

tile-check-scan-bad: $(SCAN)/cells.v build/sdm_tile/final.v tests/cases/short_scan_chain.tcl scripts/scan_shift_tb.sv
	@mkdir -p $(CHECKS)
	@tclsh tests/cases/short_scan_chain.tcl build/sdm_tile/final.v $(SCAN)/short_chain.v
	@if $(sim_cmd) --top scan_shift_tb $(call scan_sources,$(SCAN)/short_chain.v) \
	  $(call scan_flops,$(SCAN)/short_chain.v) > $(CHECKS)/scan_shift_bad.log 2>&1; then \
	  echo "the scan shift check passed a short chain"; exit 1; \
	fi
	@grep -E "SCAN FAIL" $(CHECKS)/scan_shift_bad.log

# SIGN-OFF
# A whole run takes the machine's memory for a while: one at a time. make signoff first builds
# every layout of every release to GDS. It then runs sign-off in turn on the current part of each
# speed grade, release 1.1 (sdm_tile, sdm_slice_eco) and release 2.1 (sdm_tile_1250_si,
# sdm_slice_1250_si), and beside those runs the project's own checks of the same levels, the
# crosstalk margin of release 2.1 and the check that the layouts of releases 1.0, 1.1 and 2.0 are
# still the released ones; neither sequence reads what the other writes. The crosstalk margin of
# release 2.1 and its bad inputs read both, so they follow. Each sequence prints each step's time
# into its log under build/logs, and the logs are printed at the end.
# SIGNOFF_FLAGS=--release adds sign-off's release bars to every run. make signoff-all runs the
# sign-off of every level of every release in turn.
SIGNOFF_RUNS := tile-signoff eco-signoff tile-si-signoff slice-si-signoff
SIGNOFF_AFTER := xtalk-sdm_tile_1250_si xtalk-sdm_slice_1250_si xtalk-flat-sdm_slice_1250_si xtalk-bad xtalk-flat-bad
SIGNOFF_ALL_RUNS := tile-signoff slice-signoff eco-signoff tile-1250-signoff slice-1250-signoff tile-si-signoff \
                    slice-si-signoff
SIGNOFF_CHECKS := tile-checks tile-checks-bad eco-check-frozen eco-check-frozen-bad eco-bench eco-bench-bad \
                  eco-checks eco-checks-bad tile-si-checks tile-si-checks-bad slice-si-checks slice-si-checks-bad \
                  release-checksums release-checksums-bad
.PHONY: signoff signoff-all signoff-inputs signoff-steps
signoff-inputs: build/sdm_tile/final.gds build/sdm_tile/final.def $(slice_signoff_inputs) $(eco_signoff_inputs) \
                $(TILE_1250)/final.gds $(TILE_1250)/final.def $(ECO_SRC)/applied $(slice_1250_signoff_inputs) \
                $(TILE_SI)/final.gds $(TILE_SI)/final.def $(slice_si_signoff_inputs)

signoff:
	@mkdir -p build/logs
	@echo "== signoff-inputs"; start=$$(date +%s); \
	  $(MAKE) --no-print-directory signoff-inputs || exit 1; \
	  echo "== signoff-inputs: $$(( $$(date +%s) - start )) s"
	@echo "== sign-off runs and project checks side by side (build/logs/signoff_runs.log, signoff_checks.log)"; \
	  $(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_RUNS)" > build/logs/signoff_runs.log 2>&1 & \
	  runs_pid=$$!; \
	  $(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_CHECKS)" > build/logs/signoff_checks.log 2>&1; \
	  checks=$$?; wait $$runs_pid; runs=$$?; \
	  $(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_AFTER)" > build/logs/signoff_after.log 2>&1; \
	  after=$$?; cat build/logs/signoff_runs.log build/logs/signoff_checks.log build/logs/signoff_after.log; \
	  test $$runs -eq 0 && test $$checks -eq 0 && test $$after -eq 0

signoff-all:
	@mkdir -p build/logs
	@$(MAKE) --no-print-directory signoff-inputs
	@$(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_ALL_RUNS) release-checksums" \
	  > build/logs/signoff_all.log 2>&1; status=$$?; cat build/logs/signoff_all.log; exit $$status

# Each step of STEPS in turn, even when one before failed, with its time.
signoff-steps:
	@failed=""; \
	for step in $(STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  echo "== $$step: $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "SIGNOFF STEPS: $(words $(STEPS)) run, failed:$${failed:- none}"; \
	test -z "$$failed"

# Each level's run compares its main figures with runs/signoff.csv (sign-off's record check)
# and leaves its reports in build/signoff/LEVEL, where the top's levels check finds the tile's.
# The -record targets run the same and write the figures to runs/signoff.csv instead.
tile-signoff: build/sdm_tile/final.gds build/sdm_tile/final.def
	signoff run -j $(NUM_CORES) $(SIGNOFF_FLAGS) signoff/sdm_tile.toml > build/sdm_tile/logs/10_signoff.log 2>&1; \
	  status=$$?; tail -n 3 build/sdm_tile/logs/10_signoff.log; exit $$status

tile-signoff-record: build/sdm_tile/final.gds build/sdm_tile/final.def
	signoff run -j $(NUM_CORES) --record signoff/sdm_tile.toml > build/sdm_tile/logs/10_signoff.log 2>&1; \
	  status=$$?; tail -n 3 build/sdm_tile/logs/10_signoff.log; exit $$status

# CONTINUOUS INTEGRATION
# The bench on both levels, the tile through its flow with equivalence and the early sign-off
# run, the floorplan check with its bad input, the tile's own checks with theirs, the top's
# synthesis with its early sign-off run, the four-state reset check on the RTL and the
# synthesized top with its bad input, and the drop run's source points with theirs. Each step
# runs even when one before failed, and each step's time is printed.
# Release 1.1 adds the function checks of its configuration on the patched sources, which run
# beside release 1.0's, the patched bench on release 1.0's RTL, and the patched reset check on
# the patched RTL with its two bad inputs.
# Release 2.0 adds the function checks of both its configurations, its tile through placement
# with equivalence and the early run, and its top's early run. Release 2.1 adds the function
# checks of both its configurations, its tile through placement with equivalence, the early run
# and the floorplan check. Coverage and mutants run
# only for the newest configurations, release 2.1's, whose sources are release 1.1's.
CI_STEPS := ci-functions ci-tile tile-check-floorplan-bad \
            tile-checks tile-checks-bad slice-early slice-check-reset slice-check-reset-bad slice-check-sources \
            slice-check-sources-bad quantizer-exhaustive-rtl quantizer-exhaustive-rtl-bad tile-bench tile-bench-bad \
            eco-bench-bad eco-check-reset-rtl eco-check-reset-bad eco-check-reset-llr-bad ci-tile-1250 \
            slice-1250-early ci-tile-si

.PHONY: ci ci-function-% ci-functions
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	  echo "== $$step: $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "CI: $$passed passed, $$failed failed$${failures:+ (}$${failures# }$${failures:+)}"; \
	test $$failed -eq 0

# The seven configurations' function checks side by side: release 2.1's coverage and mutants of
# the top take the longest, and the others finish beside them.
ci-functions:
	+@$(MAKE) --no-print-directory -j 7 ci-function-sdm_slice ci-function-sdm_slice_eco ci-function-sdm_slice_1250 \
	  ci-function-sdm_tile ci-function-sdm_tile_1250 ci-function-sdm_slice_1250_si ci-function-sdm_tile_1250_si

# Lock, design and bench of one level, on the sources alone, with coverage and mutants for the
# newest release's configurations.
CI_FUNCTION_CHECKS := lock,design,bench
CI_FUNCTION_CHECKS_sdm_tile_1250_si := lock,design,bench,coverage,mutants
CI_FUNCTION_CHECKS_sdm_slice_1250_si := lock,design,bench,coverage,mutants

ci-function-%: signoff/%.toml $$(call limits_of,$$*) designs/%.json
	@mkdir -p build/ci
	@signoff run -j $(NUM_CORES) signoff/$*.toml --only $(or $(CI_FUNCTION_CHECKS_$*),$(CI_FUNCTION_CHECKS)) \
	  --out build/ci/$*_function > build/ci/$*_function.log 2>&1 || \
	  { tail -n 40 build/ci/$*_function.log; exit 1; }
	@grep -E "^(FIGURE|SIGNOFF)|figure" build/ci/$*_function.log | tail -n 5
