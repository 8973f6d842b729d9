# TOP LEVEL
# The top is synthesized and laid out with the tile as a hardened block, by its LEF and the
# timing view of the placed tile, and with the eight table macros by the kit's views.
RTL_sdm_slice := rtl/sdm_pkg.sv rtl/sdm_slice_pkg.sv \
                 $(sort $(filter-out rtl/sdm_pkg.sv rtl/sdm_slice_pkg.sv rtl/sdm_slice.sv rtl/sdm_tile%,$(wildcard rtl/sdm_*.sv))) \
                 rtl/sdm_slice.sv
SDC_sdm_slice := constraints/sdm_slice.sdc
CLOCKS_sdm_slice := core_clk axi_clk

TILE_VIEWS := build/sdm_tile/views
TILE_LEF := $(TILE_VIEWS)/sdm_tile.lef
TILE_LIB_ss := $(TILE_VIEWS)/sdm_tile_ss.lib
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIB := $(LIB_DIR)/fakeregfile_128x64.lib

# The port driver of the locked budgets is the kit's RVT buffer, so its library is read beside
# the flow's flavours, and none of its cells is used. The macro's Liberty comes last, because
# the first one read sets the units.
DRIVER_LIB_ss := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
SLICE_LEF := $(SC_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(MACRO_LEF) $(TILE_LEF)
SLICE_LIB_ss := $(LIB_FILES_ss) $(DRIVER_LIB_ss) $(TILE_LIB_ss) $(MACRO_LIB)
slice_env = SC_LEF="$(SLICE_LEF)" LIB_FILES="$(SLICE_LIB_ss)" DONT_USE_CELLS="$(DONT_USE_CELLS) *_ASAP7_75t_R"

SLICE := build/sdm_slice
slice_inputs = $(stage_inputs) $(TILE_LEF) $(TILE_LIB_ss)

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-early slice-picture clean-slice

slice: slice-place slice-early slice-picture

slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn: $(SLICE)/3_pdn.odb
slice-scan: $(SLICE)/4_scan.odb
slice-place: $(SLICE)/5_place.odb
slice-early: $(SLICE)/early/passed
slice-picture: $(SLICE)/placed.png

clean-slice:
	rm -rf $(SLICE)/1_synth* $(SLICE)/[2-5]_* $(SLICE)/early $(SLICE)/logs $(SLICE)/reports $(SLICE)/placed.png

# SYNTHESIS
# Synthesis gets 150 ps of setup margin beyond the uncertainty, so that it builds the merges'
# compares for speed. Placed, those paths came out slower than synthesis foretold, by the wires
# and repeaters between the tiles, the spines and the centre.
SLICE_SYNTH_MARGIN ?= 150

$(SLICE)/1_synth.v: build/%/1_synth.v: $$(RTL_$$*) $$(SDC_$$*) tools/synth.tcl $(TILE_LIB_ss)
	mkdir -p build/$*/reports build/$*/logs
	rm -rf build/$*/1_synth_stages
	$(level_env) SDC_SETUP_MARGIN=$(SLICE_SYNTH_MARGIN) \
	  SYNTH_LIB_FILES="$(call kit_libs,LVT,SS) $(DRIVER_LIB_ss) $(TILE_LIB_ss) $(MACRO_LIB)" \
	  SYNTH_DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS) *_ASAP7_75t_R" $(call run_synth,build/$*/logs/1_synth.log)

# LAYOUT
$(SLICE)/2_floorplan.odb: build/%/2_floorplan.odb: build/%/1_synth.v flow/%/floorplan.tcl $(slice_inputs)
	$(level_env) $(slice_env) $(call run_layout,flow/$*/floorplan.tcl,build/$*/logs/2_floorplan.log)

$(SLICE)/3_pdn.odb: build/%/3_pdn.odb: build/%/2_floorplan.odb flow/%/pdn.tcl $(slice_inputs)
	$(level_env) $(slice_env) $(call run_layout,flow/$*/pdn.tcl,build/$*/logs/3_pdn.log)

$(SLICE)/4_scan.odb: build/%/4_scan.odb: build/%/3_pdn.odb flow/%/scan.tcl $(slice_inputs)
	$(level_env) $(slice_env) $(call run_layout,flow/$*/scan.tcl,build/$*/logs/4_scan.log)

$(SLICE)/5_place.odb: build/%/5_place.odb: build/%/4_scan.odb flow/%/place.tcl $(slice_inputs)
	$(level_env) $(slice_env) $(call run_layout,flow/$*/place.tcl,build/$*/logs/5_place.log)

# CHECKS
# The early sign-off run reads the synthesized netlist until the top's chains are stitched.
$(SLICE)/early/passed: build/%/early/passed: build/%/1_synth.v signoff/%.toml signoff/%.limits.toml designs/%.json \
                       $$(SDC_$$*) constraints/sdm_slice_shift.sdc
	signoff run signoff/$*.toml --early build/$*/1_synth.v --out build/$*/early \
	  > build/$*/logs/8_early.log 2>&1 || { tail -n 40 build/$*/logs/8_early.log; exit 1; }
	touch $@

# PICTURE
$(SLICE)/placed.png: $(SLICE)/5_place.odb flow/sdm_slice/picture.tcl
	PICTURE_DEF=$(SLICE)/5_place.def PICTURE_PNG=$@ TILE_LEF=$(TILE_LEF) \
	  $(call run_openroad,flow/sdm_slice/picture.tcl,$(SLICE)/logs/9_picture.log,)
