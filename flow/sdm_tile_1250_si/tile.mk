# RELEASE 2.1 TILE
# Release 2.0's tile laid out again with the rules for crosstalk of release 2.1, in its own build
# folder, with its own settings (flow/sdm_tile_1250_si/settings.tcl) and hook folder
# (SI_HOOK_DIR). Its stages source release 2.0's, which read nothing of release 2.1, and run
# release 2.1's own steps around them. The generic layout rules of the Makefile build it under
# its level name, sdm_tile_1250_si, for the design sdm_tile.
TILE_SI := build/sdm_tile_1250_si
DESIGN_sdm_tile_1250_si := sdm_tile
RTL_sdm_tile_1250_si := $(RTL_sdm_tile_1250)
SDC_sdm_tile_1250_si := constraints/sdm_tile_1250.sdc
CLOCKS_sdm_tile_1250_si := core_clk
SCAN_ENABLE_sdm_tile_1250_si := scan_en
SCAN_OUTPUTS_sdm_tile_1250_si := scan_out
# The tile reads only the constraints hook, which reads release 2.0's.
HOOKS_sdm_tile_1250_si := $(SI_HOOK_DIR)/constraints.tcl $(HOOKS_sdm_tile)
# The locked limits and the design description are release 2.0's.
LIMITS_sdm_tile_1250_si := signoff/sdm_tile_1250.limits.toml

# Every step of this level reads release 2.1's hooks.
$(TILE_SI)/%: export HOOK_DIR := $(SI_HOOK_DIR)

.PHONY: tile-si tile-si-synth tile-si-place tile-si-cts tile-si-route tile-si-final tile-si-gds tile-si-views \
        tile-si-equiv tile-si-early tile-si-check-floorplan ci-tile-si clean-tile-si

tile-si: tile-si-gds tile-si-views tile-si-equiv tile-si-early tile-si-check-floorplan
tile-si-synth: $(TILE_SI)/1_synth.v
tile-si-place: $(TILE_SI)/5_place.odb
tile-si-cts: $(TILE_SI)/6_cts.odb
tile-si-route: $(TILE_SI)/7_route.odb
tile-si-final: $(TILE_SI)/8_final.odb
tile-si-gds: $(TILE_SI)/final.gds
tile-si-views: $(TILE_SI)/views/ss.done $(TILE_SI)/views/ff.done $(TILE_SI)/views/tt.done
tile-si-equiv: $(TILE_SI)/equiv/passed
tile-si-early: $(TILE_SI)/early/passed
tile-si-check-floorplan: $(TILE_SI)/check_floorplan.log

# CI: the start netlist through placement, equivalence, the early sign-off run and the floorplan
# check.
ci-tile-si: tile-si-place tile-si-equiv tile-si-early tile-si-check-floorplan

clean-tile-si:
	rm -rf $(TILE_SI)

# START NETLIST
# Release 2.0's synthesized tile, which is release 1.x's.
$(TILE_SI)/1_synth.v: $(TILE_1250)/1_synth.v $(TILE_SI)/flow.env
	@mkdir -p $(TILE_SI)/reports $(TILE_SI)/logs
	@rm -rf $(TILE_SI)/1_synth_stages
	@cp -r $(TILE_1250)/1_synth_stages $(TILE_SI)/1_synth_stages
	@cp $< $@
	@echo "$@: release 2.0's synthesized tile"

# VIEWS BY NAME
$(TILE_SI)/views/sdm_tile.lef: $(TILE_SI)/views/ss.done ;
$(TILE_SI)/views/sdm_tile_%.lib: $(TILE_SI)/views/%.done ;

# Release 2.1's stages source release 2.0's and 1.x's scripts and settings, which are inputs too.
tile_si_scripts = flow/sdm_tile_1250/$(1).tcl flow/sdm_tile/$(1).tcl flow/sdm_tile_1250/settings.tcl flow/sdm_tile/settings.tcl
$(TILE_SI)/2_floorplan.odb: $(call tile_si_scripts,floorplan)
$(TILE_SI)/3_pdn.odb: $(call tile_si_scripts,pdn)
$(TILE_SI)/4_scan.odb: $(call tile_si_scripts,scan)
$(TILE_SI)/5_place.odb: flow/sdm_tile_1250/place.tcl flow/sdm_tile_1250/settings.tcl flow/sdm_tile/settings.tcl
$(TILE_SI)/6_cts.odb: $(call tile_si_scripts,cts)
$(TILE_SI)/7_route.odb: flow/sdm_tile_1250/route.tcl flow/sdm_tile_1250/settings.tcl flow/sdm_tile/settings.tcl
$(TILE_SI)/8_final.odb: $(call tile_si_scripts,finish)
$(TILE_SI)/views/ss.done $(TILE_SI)/views/ff.done $(TILE_SI)/views/tt.done: $(call tile_si_scripts,views)

# SIGN-OFF
.PHONY: tile-si-signoff tile-si-signoff-record
tile-si-signoff: $(TILE_SI)/final.gds $(TILE_SI)/final.def $(ECO_SRC)/applied
	signoff run -j $(NUM_CORES) $(SIGNOFF_FLAGS) signoff/sdm_tile_1250_si.toml > $(TILE_SI)/logs/10_signoff.log 2>&1; \
	  status=$$?; tail -n 3 $(TILE_SI)/logs/10_signoff.log; exit $$status

tile-si-signoff-record: $(TILE_SI)/final.gds $(TILE_SI)/final.def $(ECO_SRC)/applied
	signoff run -j $(NUM_CORES) --record signoff/sdm_tile_1250_si.toml > $(TILE_SI)/logs/10_signoff.log 2>&1; \
	  status=$$?; tail -n 3 $(TILE_SI)/logs/10_signoff.log; exit $$status

# CONTINUOUS INTEGRATION
ci-function-sdm_tile_1250_si: $(ECO_SRC)/applied
