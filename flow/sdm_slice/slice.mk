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

# From the tree on, steps time the slow and the fast corner together, each with the tile's view
# and the driver's library of that corner. The macro has only its typical view, at both.
TILE_LIB_ff := $(TILE_VIEWS)/sdm_tile_ff.lib
DRIVER_LIB_ff := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
SLICE_LIB_ff := $(LIB_FILES_ff) $(DRIVER_LIB_ff) $(TILE_LIB_ff) $(MACRO_LIB)
slice_two_corners = $(slice_env) FAST_LIB_FILES="$(SLICE_LIB_ff)"

SLICE := build/sdm_slice
slice_inputs = $(stage_inputs) $(TILE_LEF) $(TILE_LIB_ss)
slice_clock_inputs = $(slice_inputs) $(TILE_LIB_ff) flow/common/clock.tcl flow/sdm_slice/clock.tcl

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-cts slice-route slice-final \
        slice-gds slice-early slice-picture clean-slice

slice: slice-place slice-early slice-picture

slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn: $(SLICE)/3_pdn.odb
slice-scan: $(SLICE)/4_scan.odb
slice-place: $(SLICE)/5_place.odb
slice-cts: $(SLICE)/6_cts.odb
slice-route: $(SLICE)/7_route.odb
slice-final: $(SLICE)/8_final.odb
slice-gds: $(SLICE)/final.gds
slice-early: $(SLICE)/early/passed
slice-picture: $(SLICE)/placed.png

clean-slice:
	rm -rf $(SLICE)/1_synth* $(SLICE)/[2-8]_* $(SLICE)/final.* $(SLICE)/early $(SLICE)/logs $(SLICE)/reports \
	  $(SLICE)/placed.png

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

$(SLICE)/6_cts.odb: build/%/6_cts.odb: build/%/5_place.odb flow/%/cts.tcl $(slice_clock_inputs)
	$(level_env) $(slice_two_corners) $(call run_layout,flow/$*/cts.tcl,build/$*/logs/6_cts.log)

$(SLICE)/7_route.odb: build/%/7_route.odb: build/%/6_cts.odb flow/%/route.tcl $(slice_clock_inputs)
	$(level_env) $(slice_two_corners) $(call run_layout,flow/$*/route.tcl,build/$*/logs/7_route.log)

# The final step writes 8_final.odb, final.def, final.v, final.spef and final.sdc.
$(SLICE)/8_final.odb: build/%/8_final.odb: build/%/7_route.odb flow/%/finish.tcl $(slice_clock_inputs)
	$(level_env) $(slice_two_corners) $(call run_layout,flow/$*/finish.tcl,build/$*/logs/8_final.log)

$(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef $(SLICE)/final.sdc: $(SLICE)/8_final.odb ;

# GDS
# The routed DEF with the kit's cell layouts and the tile's GDS. The LEF paths are absolute,
# because the reader takes a relative one from the DEF's folder: with the tile's abstract not
# found, the mirrored tiles were placed one tile height too low. The table macro has no layout
# in the kit, so its cell stays empty, and sign-off takes it as a black box.
TILE_GDS := build/sdm_tile/final.gds

$(SLICE)/final.gds: $(SLICE)/final.def flow/common/stream.py $(TILE_GDS)
	klayout -zz -r flow/common/stream.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(abspath $(TECH_LEF) $(SLICE_LEF))" \
	  -rd gds="$(SC_GDS) $(TILE_GDS)" -rd empty=fakeregfile_128x64 -rd routed=$< -rd top=sdm_slice -rd out=$@ \
	  > $(SLICE)/logs/8_gds.log 2>&1 || { tail -n 20 $(SLICE)/logs/8_gds.log; exit 1; }
	tail -n 1 $(SLICE)/logs/8_gds.log

# CHECKS
# The early sign-off run reads the synthesized netlist until the top's chains are stitched, and
# the tile's views of every corner.
$(SLICE)/early/passed: build/%/early/passed: build/%/1_synth.v signoff/%.toml signoff/%.limits.toml designs/%.json \
                       $$(SDC_$$*) constraints/sdm_slice_shift.sdc $(TILE_VIEWS)/ss.done $(TILE_VIEWS)/ff.done \
                       $(TILE_VIEWS)/tt.done
	signoff run signoff/$*.toml --early build/$*/1_synth.v --out build/$*/early \
	  > build/$*/logs/8_early.log 2>&1 || { tail -n 40 build/$*/logs/8_early.log; exit 1; }
	touch $@

# PICTURES
# The README's picture (doc/images/sdm_slice.png) is made by this rule and committed with it.
# The top is drawn at 0.25 um a pixel, so that every cell row shows, and then scaled down.
README_PICTURE := doc/images/sdm_slice.png
README_PICTURE_WIDTH := 800

.PHONY: readme-picture
readme-picture: $(SLICE)/final.def flow/sdm_slice/picture.tcl flow/sdm_slice/picture_scale.py
	@mkdir -p $(dir $(README_PICTURE))
	PICTURE_DEF=$(SLICE)/final.def PICTURE_PNG=$(SLICE)/readme_picture_full.png PICTURE_RESOLUTION=0.25 \
	  TILE_LEF=$(TILE_LEF) $(call run_openroad,flow/sdm_slice/picture.tcl,$(SLICE)/logs/9_readme_picture.log)
	klayout -zz -r flow/sdm_slice/picture_scale.py -rd source=$(SLICE)/readme_picture_full.png \
	  -rd width=$(README_PICTURE_WIDTH) -rd out=$(README_PICTURE)

$(SLICE)/placed.png: $(SLICE)/5_place.odb flow/sdm_slice/picture.tcl
	PICTURE_DEF=$(SLICE)/5_place.def PICTURE_PNG=$@ TILE_LEF=$(TILE_LEF) \
	  $(call run_openroad,flow/sdm_slice/picture.tcl,$(SLICE)/logs/9_picture.log,)

# SIGN-OFF
# The tile's own run must have passed on the same GDS and RTL, which the levels check reads.
.PHONY: slice-signoff slice-signoff-record
# Sign-off reads the tile's views of all three corners, and the flow builds only the slow and
# fast ones.
slice_signoff_inputs = $(SLICE)/final.gds $(SLICE)/final.def build/sdm_tile/final.gds $(TILE_VIEWS)/ss.done \
                       $(TILE_VIEWS)/ff.done $(TILE_VIEWS)/tt.done

slice-signoff: $(slice_signoff_inputs)
	signoff run -j $(NUM_CORES) $(SIGNOFF_FLAGS) signoff/sdm_slice.toml > $(SLICE)/logs/10_signoff.log 2>&1; \
	  status=$$?; tail -n 3 $(SLICE)/logs/10_signoff.log; exit $$status

slice-signoff-record: $(slice_signoff_inputs)
	signoff run -j $(NUM_CORES) --record signoff/sdm_slice.toml > $(SLICE)/logs/10_signoff.log 2>&1; \
	  status=$$?; tail -n 3 $(SLICE)/logs/10_signoff.log; exit $$status

# CLOCK MEASUREMENT
# Insertion by region, clock buffers and hold cells by path class on one stage's database:
# make slice-measure MEASURE_STAGE=6_cts (placement wires), 7_route (extracted) or 8_final
# (with MEASURE_SPEF=build/sdm_slice/final.spef).
MEASURE_STAGE ?= 8_final
.PHONY: slice-measure
slice-measure: $(SLICE)/measure.always

build/%/measure.always:
	MEASURE_STAGE=$(MEASURE_STAGE) MEASURE_REPORT=$(CURDIR)/build/$*/reports/measure_$(MEASURE_STAGE).txt \
	  $(if $(MEASURE_SPEF),MEASURE_SPEF=$(abspath $(MEASURE_SPEF))) $(level_env) $(slice_two_corners) \
	  $(call run_layout,flow/$*/measure_clock.tcl,build/$*/logs/measure_$(MEASURE_STAGE).log)
