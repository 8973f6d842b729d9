# RELEASE 2.0 TILE
# The tile at 800 ps, from release 1.1's sources, in its own build folder with its own
# constraints and settings. The generic layout rules of the Makefile build it under its level
# name, sdm_tile_1250, for the design sdm_tile.
TILE_1250 := build/sdm_tile_1250
DESIGN_sdm_tile_1250 := sdm_tile
RTL_sdm_tile_1250 := $(addprefix $(ECO_SRC)/,$(RTL_sdm_tile))
SDC_sdm_tile_1250 := constraints/sdm_tile_1250.sdc
CLOCKS_sdm_tile_1250 := core_clk
SCAN_ENABLE_sdm_tile_1250 := scan_en
SCAN_OUTPUTS_sdm_tile_1250 := scan_out
HOOKS_sdm_tile_1250 := $(HOOKS_sdm_tile)

$(RTL_sdm_tile_1250): | $(ECO_SRC)/applied ;

.PHONY: tile-1250 tile-1250-synth tile-1250-place tile-1250-cts tile-1250-route tile-1250-final tile-1250-gds \
        tile-1250-views tile-1250-equiv tile-1250-early tile-1250-check-floorplan ci-tile-1250 clean-tile-1250

tile-1250: tile-1250-gds tile-1250-views tile-1250-equiv tile-1250-early tile-1250-check-floorplan
tile-1250-synth: $(TILE_1250)/1_synth.v
tile-1250-place: $(TILE_1250)/5_place.odb
tile-1250-cts: $(TILE_1250)/6_cts.odb
tile-1250-route: $(TILE_1250)/7_route.odb
tile-1250-final: $(TILE_1250)/8_final.odb
tile-1250-gds: $(TILE_1250)/final.gds
tile-1250-views: $(TILE_1250)/views/ss.done $(TILE_1250)/views/ff.done $(TILE_1250)/views/tt.done
tile-1250-equiv: $(TILE_1250)/equiv/passed
tile-1250-early: $(TILE_1250)/early/passed
tile-1250-check-floorplan: $(TILE_1250)/check_floorplan.log

# CI: the start netlist through placement, equivalence, the early sign-off run and the floorplan
# check.
ci-tile-1250: tile-1250-place tile-1250-equiv tile-1250-early tile-1250-check-floorplan

clean-tile-1250:
	rm -rf $(TILE_1250)

# START NETLIST
# The tile's RTL is the same in every release, and its start utilization must stay within the
# band around 56%, which leaves about 23 um2. The tile therefore starts from release 1.x's
# synthesized netlist, and the layout closes the shorter period by Vt, sizing and the clock tree.
$(TILE_1250)/1_synth.v: build/sdm_tile/1_synth.v $(RTL_sdm_tile) eco/rtl.patch $(TILE_1250)/flow.env | $(ECO_SRC)/applied
	@mkdir -p $(TILE_1250)/reports $(TILE_1250)/logs
	@rm -rf $(TILE_1250)/1_synth_stages
	@cp -r build/sdm_tile/1_synth_stages $(TILE_1250)/1_synth_stages
	@cp $< $@
	@echo "$@: release 1.x's synthesized tile"

# VIEWS BY NAME
$(TILE_1250)/views/sdm_tile.lef: $(TILE_1250)/views/ss.done ;
$(TILE_1250)/views/sdm_tile_%.lib: $(TILE_1250)/views/%.done ;

# SIGN-OFF
.PHONY: tile-1250-signoff tile-1250-signoff-record
tile-1250-signoff: $(TILE_1250)/final.gds $(TILE_1250)/final.def $(ECO_SRC)/applied
	signoff run -j $(NUM_CORES) $(SIGNOFF_FLAGS) signoff/sdm_tile_1250.toml > $(TILE_1250)/logs/10_signoff.log 2>&1; \
	  status=$$?; tail -n 3 $(TILE_1250)/logs/10_signoff.log; exit $$status

tile-1250-signoff-record: $(TILE_1250)/final.gds $(TILE_1250)/final.def $(ECO_SRC)/applied
	signoff run -j $(NUM_CORES) --record signoff/sdm_tile_1250.toml > $(TILE_1250)/logs/10_signoff.log 2>&1; \
	  status=$$?; tail -n 3 $(TILE_1250)/logs/10_signoff.log; exit $$status

# Release 2.0's stages run release 1.x's scripts and settings, so those are inputs as well.
$(TILE_1250)/2_floorplan.odb: flow/sdm_tile/floorplan.tcl flow/sdm_tile/settings.tcl
$(TILE_1250)/3_pdn.odb: flow/sdm_tile/pdn.tcl flow/sdm_tile/settings.tcl
$(TILE_1250)/4_scan.odb: flow/sdm_tile/scan.tcl flow/sdm_tile/settings.tcl
$(TILE_1250)/5_place.odb: flow/sdm_tile/settings.tcl
$(TILE_1250)/6_cts.odb: flow/sdm_tile/cts.tcl flow/sdm_tile/settings.tcl
$(TILE_1250)/7_route.odb: flow/sdm_tile/settings.tcl
$(TILE_1250)/8_final.odb: flow/sdm_tile/finish.tcl flow/sdm_tile/settings.tcl
$(TILE_1250)/views/ss.done $(TILE_1250)/views/ff.done $(TILE_1250)/views/tt.done: flow/sdm_tile/views.tcl

# CONTINUOUS INTEGRATION
# The function checks read the patched sources.
ci-function-sdm_tile_1250: $(ECO_SRC)/applied

# CROSSTALK ESTIMATE
# The final timing with the router's estimate of switching neighbours, setup at SS and hold at FF
# (build/sdm_tile_1250/reports/8_final_crosstalk.rpt). Not a sign-off figure.
.PHONY: tile-1250-crosstalk
tile-1250-crosstalk: $(TILE_1250)/reports/8_final_crosstalk.rpt

$(TILE_1250)/reports/8_final_crosstalk.rpt: build/%/reports/8_final_crosstalk.rpt: build/%/8_final.odb build/%/final.spef \
                                            flow/common/crosstalk.tcl tools/hooks/crosstalk_estimate.tcl
	@echo "$@"; $(level_env) $(two_corners) $(call run_layout,flow/common/crosstalk.tcl,build/$*/logs/9_crosstalk.log)
	@grep "^corner" $@
