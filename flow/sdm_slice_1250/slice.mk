# RELEASE 2.0 TOP
# The top at 800 ps, laid out anew from release 1.1's sources with release 1.x's floorplan,
# fences, grid, pins and clock structure, and with the release 2.0 tile as its hardened block.
SLICE_1250 := build/sdm_slice_1250
DESIGN_sdm_slice_1250 := sdm_slice
RTL_sdm_slice_1250 := $(addprefix $(ECO_SRC)/,$(RTL_sdm_slice))
SDC_sdm_slice_1250 := constraints/sdm_slice_1250.sdc
CLOCKS_sdm_slice_1250 := core_clk axi_clk
HOOKS_sdm_slice_1250 := $(HOOKS_sdm_slice)

$(filter-out $(RTL_sdm_tile_1250),$(RTL_sdm_slice_1250)): | $(ECO_SRC)/applied ;

TILE_1250_VIEWS := $(TILE_1250)/views
TILE_1250_LEF := $(TILE_1250_VIEWS)/sdm_tile.lef
TILE_1250_LIB_ss := $(TILE_1250_VIEWS)/sdm_tile_ss.lib
TILE_1250_LIB_ff := $(TILE_1250_VIEWS)/sdm_tile_ff.lib
TILE_1250_GDS := $(TILE_1250)/final.gds
SLICE_1250_LEF := $(SC_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(MACRO_LEF) $(TILE_1250_LEF)
SLICE_1250_LIB_ss := $(LIB_FILES_ss) $(DRIVER_LIB_ss) $(TILE_1250_LIB_ss) $(MACRO_LIB)
SLICE_1250_LIB_ff := $(LIB_FILES_ff) $(DRIVER_LIB_ff) $(TILE_1250_LIB_ff) $(MACRO_LIB)
slice_1250_env = SC_LEF="$(SLICE_1250_LEF)" LIB_FILES="$(SLICE_1250_LIB_ss)" DONT_USE_CELLS="$(DONT_USE_CELLS) *_ASAP7_75t_R"
slice_1250_two_corners = $(slice_1250_env) FAST_LIB_FILES="$(SLICE_1250_LIB_ff)"
slice_1250_inputs = $(stage_inputs) $(TILE_1250_LEF) $(TILE_1250_LIB_ss)
slice_1250_clock_inputs = $(slice_1250_inputs) $(TILE_1250_LIB_ff) flow/common/clock.tcl flow/sdm_slice/clock.tcl \
                          flow/sdm_slice_1250/clock.tcl

# Release 2.0's stages run release 1.x's scripts, so they are inputs as well.
slice_1250_scripts = flow/sdm_slice_1250/$(1).tcl flow/sdm_slice/$(1).tcl

.PHONY: slice-1250 slice-1250-synth slice-1250-place slice-1250-cts slice-1250-route slice-1250-final \
        slice-1250-gds slice-1250-early clean-slice-1250

slice-1250: slice-1250-gds slice-1250-early
slice-1250-synth: $(SLICE_1250)/1_synth.v
slice-1250-place: $(SLICE_1250)/5_place.odb
slice-1250-cts: $(SLICE_1250)/6_cts.odb
slice-1250-route: $(SLICE_1250)/7_route.odb
slice-1250-final: $(SLICE_1250)/8_final.odb
slice-1250-gds: $(SLICE_1250)/final.gds
slice-1250-early: $(SLICE_1250)/early/passed

clean-slice-1250:
	rm -rf $(SLICE_1250)

# SYNTHESIS
# The same target as release 1.x's top, 712 ps: 800 ps less the uncertainty and a margin of
# 61 ps. The top's worst path at 800 ps is closed by Vt and sizing in the layout.
SLICE_1250_SYNTH_MARGIN ?= 61

# The sources are release 1.0's with eco/rtl.patch, in the copy that make applies it to.
$(SLICE_1250)/1_synth.v: build/%/1_synth.v: $(RTL_sdm_slice) eco/rtl.patch $$(SDC_$$*) tools/synth.tcl $(TILE_1250_LIB_ss) \
                         build/%/flow.env | $(ECO_SRC)/applied
	@mkdir -p build/$*/reports build/$*/logs
	@rm -rf build/$*/1_synth_stages
	@echo "$@"; $(level_env) SDC_SETUP_MARGIN=$(SLICE_1250_SYNTH_MARGIN) \
	  SYNTH_LIB_FILES="$(call kit_libs,LVT,SS) $(DRIVER_LIB_ss) $(TILE_1250_LIB_ss) $(MACRO_LIB)" \
	  SYNTH_DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS) *_ASAP7_75t_R" $(call run_synth,build/$*/logs/1_synth.log)

# LAYOUT
$(SLICE_1250)/2_floorplan.odb: build/%/2_floorplan.odb: build/%/1_synth.v $(call slice_1250_scripts,floorplan) $(slice_1250_inputs)
	@echo "$@"; $(level_env) $(slice_1250_env) $(call run_layout,flow/$*/floorplan.tcl,build/$*/logs/2_floorplan.log)

$(SLICE_1250)/3_pdn.odb: build/%/3_pdn.odb: build/%/2_floorplan.odb $(call slice_1250_scripts,pdn) $(slice_1250_inputs)
	@echo "$@"; $(level_env) $(slice_1250_env) $(call run_layout,flow/$*/pdn.tcl,build/$*/logs/3_pdn.log)

$(SLICE_1250)/4_scan.odb: build/%/4_scan.odb: build/%/3_pdn.odb $(call slice_1250_scripts,scan) $(slice_1250_inputs)
	@echo "$@"; $(level_env) $(slice_1250_env) $(call run_layout,flow/$*/scan.tcl,build/$*/logs/4_scan.log)

$(SLICE_1250)/5_place.odb: build/%/5_place.odb: build/%/4_scan.odb $(call slice_1250_scripts,place) \
                           $(call slice_1250_scripts,chains) $(slice_1250_inputs)
	@echo "$@"; $(level_env) $(slice_1250_env) $(call run_layout,flow/$*/place.tcl,build/$*/logs/5_place.log)

$(SLICE_1250)/6_cts.odb: build/%/6_cts.odb: build/%/5_place.odb $(call slice_1250_scripts,cts) $(slice_1250_clock_inputs)
	@echo "$@"; $(level_env) $(slice_1250_two_corners) $(call run_layout,flow/$*/cts.tcl,build/$*/logs/6_cts.log)

$(SLICE_1250)/7_route.odb: build/%/7_route.odb: build/%/6_cts.odb $(call slice_1250_scripts,route) $(slice_1250_clock_inputs)
	@echo "$@"; $(level_env) $(slice_1250_two_corners) $(call run_layout,flow/$*/route.tcl,build/$*/logs/7_route.log)

$(SLICE_1250)/8_final.odb: build/%/8_final.odb: build/%/7_route.odb $(call slice_1250_scripts,finish) $(slice_1250_clock_inputs)
	@echo "$@"; $(level_env) $(slice_1250_two_corners) $(call run_layout,flow/$*/finish.tcl,build/$*/logs/8_final.log)

$(SLICE_1250)/final.def $(SLICE_1250)/final.v $(SLICE_1250)/final.spef $(SLICE_1250)/final.sdc: $(SLICE_1250)/8_final.odb ;

# GDS
$(SLICE_1250)/final.gds: $(SLICE_1250)/final.def flow/common/stream.py $(TILE_1250_GDS)
	@echo "$@"; klayout -zz -r flow/common/stream.py -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(abspath $(TECH_LEF) $(SLICE_1250_LEF))" -rd gds="$(SC_GDS) $(TILE_1250_GDS)" \
	  -rd empty=fakeregfile_128x64 -rd routed=$< -rd top=sdm_slice -rd out=$@ \
	  > $(SLICE_1250)/logs/8_gds.log 2>&1 || { tail -n 20 $(SLICE_1250)/logs/8_gds.log; exit 1; }
	@test -s $@ || { echo "$@ was not written"; tail -n 20 $(SLICE_1250)/logs/8_gds.log; exit 1; }
	@tail -n 1 $(SLICE_1250)/logs/8_gds.log

# EARLY RUN
$(SLICE_1250)/early/passed: build/%/early/passed: build/%/1_synth.v signoff/%.toml signoff/%.limits.toml designs/%.json \
                            $$(SDC_$$*) constraints/sdm_slice_shift.sdc $(TILE_1250_VIEWS)/ss.done \
                            $(TILE_1250_VIEWS)/ff.done $(TILE_1250_VIEWS)/tt.done $(ECO_SRC)/applied
	@echo "$@"; signoff run -j $(NUM_CORES) signoff/$*.toml --early build/$*/1_synth.v --out build/$*/early \
	  > build/$*/logs/8_early.log 2>&1 || { tail -n 40 build/$*/logs/8_early.log; exit 1; }
	@tail -n 1 build/$*/logs/8_early.log
	@touch $@

# SIGN-OFF
# The tile's own run must have passed on the same GDS and RTL; the configuration names its
# report. The frozen table compares the top with release 1.0's routed top, whose checksum
# release-checksums checks first.
.PHONY: slice-1250-signoff slice-1250-signoff-record
slice_1250_signoff_inputs = $(SLICE_1250)/final.gds $(SLICE_1250)/final.def $(SLICE_1250)/1_synth.v $(TILE_1250_GDS) \
                            $(TILE_1250_VIEWS)/ss.done $(TILE_1250_VIEWS)/ff.done $(TILE_1250_VIEWS)/tt.done \
                            $(ECO_SRC)/applied

slice-1250-signoff: $(slice_1250_signoff_inputs) release-checksums
	signoff run -j $(NUM_CORES) $(SIGNOFF_FLAGS) signoff/sdm_slice_1250.toml > $(SLICE_1250)/logs/10_signoff.log 2>&1; \
	  status=$$?; tail -n 3 $(SLICE_1250)/logs/10_signoff.log; exit $$status

slice-1250-signoff-record: $(slice_1250_signoff_inputs) release-checksums
	signoff run -j $(NUM_CORES) --record signoff/sdm_slice_1250.toml > $(SLICE_1250)/logs/10_signoff.log 2>&1; \
	  status=$$?; tail -n 3 $(SLICE_1250)/logs/10_signoff.log; exit $$status

# RELEASE CHECKSUMS
# Release 2.0 shares the Makefile, the common scripts and the hooks with releases 1.0 and 1.1.
# Their final layouts must still be the released ones.
# Release 2.1 shares them too, and release 2.0's final layouts must still be the released ones.
RELEASE_DEFS := build/sdm_tile/final.def=b8d21be38db6b9601cdfba6de4422b13 \
                build/sdm_slice/final.def=978430d8638ed869b4b6da809f543ae0 \
                build/sdm_slice_eco/final.def=87879ff998ae373e0338954afad08fc1 \
                build/sdm_tile_1250/final.def=6fe80222187381d53a2cc89fa88c0429 \
                build/sdm_slice_1250/final.def=f5f3ad6929e70f34c514ba62e888bdeb

# $(call compare_checksums,FILE=MD5 ...)
define compare_checksums
status=0; for pair in $(1); do \
  file=$${pair%%=*}; expected=$${pair#*=}; actual=$$(md5sum $$file | cut -d' ' -f1); \
  if [ "$$actual" = "$$expected" ]; then echo "PASS $$file $$actual"; \
  else echo "FAIL $$file $$actual, released $$expected"; status=1; fi; \
done; exit $$status
endef

.PHONY: release-checksums release-checksums-bad
release-checksums: build/sdm_tile/final.def build/sdm_slice/final.def build/sdm_slice_eco/final.def \
                   build/sdm_tile_1250/final.def build/sdm_slice_1250/final.def
	@$(call compare_checksums,$(RELEASE_DEFS))

# The bad input: release 1.0's tile held against the checksum of release 1.0's top.
release-checksums-bad: build/sdm_tile/final.def
	@if ( $(call compare_checksums,build/sdm_tile/final.def=978430d8638ed869b4b6da809f543ae0) ) \
	  > build/release_checksums_bad.log 2>&1; then echo "release-checksums passed a bad input"; exit 1; fi
	@grep -E "^FAIL build/sdm_tile/final.def " build/release_checksums_bad.log

# CONTINUOUS INTEGRATION
# The function checks read the patched sources.
ci-function-sdm_slice_1250: $(ECO_SRC)/applied

# CROSSTALK ESTIMATE
# As the tile's (build/sdm_slice_1250/reports/8_final_crosstalk.rpt). Not a sign-off figure.
.PHONY: slice-1250-crosstalk
slice-1250-crosstalk: $(SLICE_1250)/reports/8_final_crosstalk.rpt

$(SLICE_1250)/reports/8_final_crosstalk.rpt: build/%/reports/8_final_crosstalk.rpt: build/%/8_final.odb build/%/final.spef \
                                             flow/common/crosstalk.tcl tools/hooks/crosstalk_estimate.tcl
	@echo "$@"; $(level_env) $(slice_1250_two_corners) \
	  $(call run_layout,flow/common/crosstalk.tcl,build/$*/logs/9_crosstalk.log)
	@grep "^corner" $@
