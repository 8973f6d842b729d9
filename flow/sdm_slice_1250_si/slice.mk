# RELEASE 2.1 TOP
# Release 2.0's top laid out again from release 2.0's synthesized netlist and floorplan with the
# rules for crosstalk of release 2.1, and with the release 2.1 tile as its hardened block. Its
# stages source release 2.0's, and its settings and hooks are its own (SI_HOOK_DIR).
SLICE_SI := build/sdm_slice_1250_si
DESIGN_sdm_slice_1250_si := sdm_slice
RTL_sdm_slice_1250_si := $(RTL_sdm_slice_1250)
SDC_sdm_slice_1250_si := constraints/sdm_slice_1250.sdc
CLOCKS_sdm_slice_1250_si := core_clk axi_clk
HOOKS_sdm_slice_1250_si := $(wildcard $(SI_HOOK_DIR)/*.tcl) $(HOOKS_sdm_slice)
LIMITS_sdm_slice_1250_si := signoff/sdm_slice_1250.limits.toml

$(SLICE_SI)/%: export HOOK_DIR := $(SI_HOOK_DIR)

TILE_SI_VIEWS := $(TILE_SI)/views
TILE_SI_LEF := $(TILE_SI_VIEWS)/sdm_tile.lef
TILE_SI_LIB_ss := $(TILE_SI_VIEWS)/sdm_tile_ss.lib
TILE_SI_LIB_ff := $(TILE_SI_VIEWS)/sdm_tile_ff.lib
TILE_SI_GDS := $(TILE_SI)/final.gds
SLICE_SI_LEF := $(SC_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(MACRO_LEF) $(TILE_SI_LEF)
SLICE_SI_LIB_ss := $(LIB_FILES_ss) $(DRIVER_LIB_ss) $(TILE_SI_LIB_ss) $(MACRO_LIB)
SLICE_SI_LIB_ff := $(LIB_FILES_ff) $(DRIVER_LIB_ff) $(TILE_SI_LIB_ff) $(MACRO_LIB)
slice_si_env = SC_LEF="$(SLICE_SI_LEF)" LIB_FILES="$(SLICE_SI_LIB_ss)" DONT_USE_CELLS="$(DONT_USE_CELLS) *_ASAP7_75t_R"
slice_si_two_corners = $(slice_si_env) FAST_LIB_FILES="$(SLICE_SI_LIB_ff)"
slice_si_inputs = $(stage_inputs) $(TILE_SI_LEF) $(TILE_SI_LIB_ss)
slice_si_clock_inputs = $(slice_si_inputs) $(TILE_SI_LIB_ff) flow/common/clock.tcl flow/sdm_slice/clock.tcl \
                        flow/sdm_slice_1250/clock.tcl flow/sdm_slice_1250_si/clock.tcl

# Release 2.1's stages source release 2.0's and 1.x's scripts and settings.
slice_si_scripts = flow/sdm_slice_1250_si/$(1).tcl flow/sdm_slice_1250/$(1).tcl flow/sdm_slice/$(1).tcl \
                   flow/sdm_slice_1250/settings.tcl flow/sdm_slice/settings.tcl

.PHONY: slice-si slice-si-synth slice-si-place slice-si-cts slice-si-route slice-si-final slice-si-gds slice-si-early \
        clean-slice-si

slice-si: slice-si-gds slice-si-early
slice-si-synth: $(SLICE_SI)/1_synth.v
slice-si-place: $(SLICE_SI)/5_place.odb
slice-si-cts: $(SLICE_SI)/6_cts.odb
slice-si-route: $(SLICE_SI)/7_route.odb
slice-si-final: $(SLICE_SI)/8_final.odb
slice-si-gds: $(SLICE_SI)/final.gds
slice-si-early: $(SLICE_SI)/early/passed

clean-slice-si:
	rm -rf $(SLICE_SI)

# START NETLIST
# Release 2.0's synthesized top. Its timing view of the tile is release 2.0's, whose ports and
# arcs the release 2.1 tile keeps.
$(SLICE_SI)/1_synth.v: $(SLICE_1250)/1_synth.v $(SLICE_SI)/flow.env
	@mkdir -p $(SLICE_SI)/reports $(SLICE_SI)/logs
	@rm -rf $(SLICE_SI)/1_synth_stages
	@cp -r $(SLICE_1250)/1_synth_stages $(SLICE_SI)/1_synth_stages
	@cp $< $@
	@echo "$@: release 2.0's synthesized top"

# LAYOUT
$(SLICE_SI)/2_floorplan.odb: build/%/2_floorplan.odb: build/%/1_synth.v $(call slice_si_scripts,floorplan) $(slice_si_inputs)
	@echo "$@"; $(level_env) $(slice_si_env) $(call run_layout,flow/$*/floorplan.tcl,build/$*/logs/2_floorplan.log)

$(SLICE_SI)/3_pdn.odb: build/%/3_pdn.odb: build/%/2_floorplan.odb $(call slice_si_scripts,pdn) $(slice_si_inputs)
	@echo "$@"; $(level_env) $(slice_si_env) $(call run_layout,flow/$*/pdn.tcl,build/$*/logs/3_pdn.log)

$(SLICE_SI)/4_scan.odb: build/%/4_scan.odb: build/%/3_pdn.odb $(call slice_si_scripts,scan) $(slice_si_inputs)
	@echo "$@"; $(level_env) $(slice_si_env) $(call run_layout,flow/$*/scan.tcl,build/$*/logs/4_scan.log)

# Release 2.0's placement, then release 2.1's own step on its database (place_si.tcl).
$(SLICE_SI)/5_place.odb: build/%/5_place.odb: build/%/4_scan.odb $(call slice_si_scripts,place) \
                         $(call slice_si_scripts,chains) flow/sdm_slice_1250_si/place_si.tcl $(slice_si_inputs)
	@echo "$@"; $(level_env) $(slice_si_env) $(call run_layout,flow/$*/place.tcl,build/$*/logs/5_place.log)
	@$(level_env) $(slice_si_env) $(call run_layout,flow/$*/place_si.tcl,build/$*/logs/5_place_si.log)

$(SLICE_SI)/6_cts.odb: build/%/6_cts.odb: build/%/5_place.odb $(call slice_si_scripts,cts) $(slice_si_clock_inputs)
	@echo "$@"; $(level_env) $(slice_si_two_corners) $(call run_layout,flow/$*/cts.tcl,build/$*/logs/6_cts.log)

# Release 2.0's routing, then release 2.1's repair of the routed top (route_si.tcl).
$(SLICE_SI)/7_route.odb: build/%/7_route.odb: build/%/6_cts.odb $(call slice_si_scripts,route) flow/sdm_slice_1250_si/route_si.tcl \
                         $(slice_si_clock_inputs)
	@echo "$@"; $(level_env) $(slice_si_two_corners) $(call run_layout,flow/$*/route.tcl,build/$*/logs/7_route.log)
	@$(level_env) $(slice_si_two_corners) $(call run_layout,flow/$*/route_si.tcl,build/$*/logs/7_route_si.log)

$(SLICE_SI)/8_final.odb: build/%/8_final.odb: build/%/7_route.odb $(call slice_si_scripts,finish) $(slice_si_clock_inputs)
	@echo "$@"; $(level_env) $(slice_si_two_corners) $(call run_layout,flow/$*/finish.tcl,build/$*/logs/8_final.log)

$(SLICE_SI)/final.def $(SLICE_SI)/final.v $(SLICE_SI)/final.spef $(SLICE_SI)/final.sdc: $(SLICE_SI)/8_final.odb ;

# GDS
$(SLICE_SI)/final.gds: $(SLICE_SI)/final.def flow/common/stream.py $(TILE_SI_GDS)
	@echo "$@"; klayout -zz -r flow/common/stream.py -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(abspath $(TECH_LEF) $(SLICE_SI_LEF))" -rd gds="$(SC_GDS) $(TILE_SI_GDS)" \
	  -rd empty=fakeregfile_128x64 -rd routed=$< -rd top=sdm_slice -rd out=$@ \
	  > $(SLICE_SI)/logs/8_gds.log 2>&1 || { tail -n 20 $(SLICE_SI)/logs/8_gds.log; exit 1; }
	@test -s $@ || { echo "$@ was not written"; tail -n 20 $(SLICE_SI)/logs/8_gds.log; exit 1; }
	@tail -n 1 $(SLICE_SI)/logs/8_gds.log

# EARLY RUN
$(SLICE_SI)/early/passed: build/%/early/passed: build/%/1_synth.v signoff/%.toml $(LIMITS_sdm_slice_1250_si) designs/%.json \
                          $$(SDC_$$*) constraints/sdm_slice_shift.sdc $(TILE_SI_VIEWS)/ss.done \
                          $(TILE_SI_VIEWS)/ff.done $(TILE_SI_VIEWS)/tt.done $(ECO_SRC)/applied
	@echo "$@"; signoff run -j $(NUM_CORES) signoff/$*.toml --early build/$*/1_synth.v --out build/$*/early \
	  > build/$*/logs/8_early.log 2>&1 || { tail -n 40 build/$*/logs/8_early.log; exit 1; }
	@tail -n 1 build/$*/logs/8_early.log
	@touch $@

# SIGN-OFF
# The release 2.1 tile's own run must have passed on the same GDS and RTL; the configuration
# names its report. The frozen table compares the top with release 1.0's routed top, whose
# checksum release-checksums checks first.
.PHONY: slice-si-signoff slice-si-signoff-record
slice_si_signoff_inputs = $(SLICE_SI)/final.gds $(SLICE_SI)/final.def $(SLICE_SI)/1_synth.v $(TILE_SI_GDS) \
                          $(TILE_SI_VIEWS)/ss.done $(TILE_SI_VIEWS)/ff.done $(TILE_SI_VIEWS)/tt.done $(ECO_SRC)/applied

slice-si-signoff: $(slice_si_signoff_inputs) release-checksums
	signoff run -j $(NUM_CORES) $(SIGNOFF_FLAGS) signoff/sdm_slice_1250_si.toml > $(SLICE_SI)/logs/10_signoff.log 2>&1; \
	  status=$$?; tail -n 3 $(SLICE_SI)/logs/10_signoff.log; exit $$status

slice-si-signoff-record: $(slice_si_signoff_inputs) release-checksums
	signoff run -j $(NUM_CORES) --record signoff/sdm_slice_1250_si.toml > $(SLICE_SI)/logs/10_signoff.log 2>&1; \
	  status=$$?; tail -n 3 $(SLICE_SI)/logs/10_signoff.log; exit $$status

# CONTINUOUS INTEGRATION
ci-function-sdm_slice_1250_si: $(ECO_SRC)/applied
