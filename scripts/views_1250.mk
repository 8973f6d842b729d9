# RELEASE 2.0 VIEWS
# Release 2.0's views of both levels are made and read back by the rules of scripts/views.mk, in
# a make of their own that reads the 800 ps layouts and writes to build/views_1250. The top's
# views take the release 2.0 tile's hand-off views made there. The file is read after
# flow/sdm_slice_1250/slice.mk and eco/views.mk, by the Makefile or by make -f Makefile -f
# scripts/views_1250.mk.
ifndef views_1250_read
views_1250_read := 1
views_1250_file := $(lastword $(MAKEFILE_LIST))

VIEWS_1250 := build/views_1250

# The top's views need the tile's, so the levels are sdm_tile alone or both.
VIEWS_1250_LEVELS ?= sdm_tile sdm_slice

# LAYOUTS
# The files of each layout that the views read, and the tile's flow views, with which the top
# was laid out and its constraints are written. Make runs the flow for the files in the second
# list.
views_1250_layout_sdm_tile := $(TILE_1250)
views_1250_layout_sdm_slice := $(SLICE_1250)
views_1250_files_sdm_tile := $(addprefix $(TILE_1250)/,8_final.odb final.def final.v final.gds) \
                             $(addprefix $(TILE_1250_VIEWS)/,sdm_tile.lef sdm_tile_ss.lib sdm_tile_ff.lib sdm_tile_tt.lib)
views_1250_files_sdm_slice := $(addprefix $(SLICE_1250)/,8_final.odb final.def final.v final.gds)
views_1250_flow_sdm_tile := $(addprefix $(TILE_1250)/,8_final.odb final.gds) \
                            $(addprefix $(TILE_1250_VIEWS)/,ss.done ff.done tt.done)
views_1250_flow_sdm_slice := $(addprefix $(SLICE_1250)/,8_final.odb final.gds)
views_1250_sums = $(VIEWS_1250)/inputs/$(1).md5

# Make would run a layout step or a tile flow view again inside the views' make wherever a
# script of its flow is newer, or while the layout is being run again, so every step of both
# layouts is taken as it stands there (-o). Naming the final step alone is not enough, since
# make's search through the layout's pattern rules still reaches the steps before it. The
# patched copy of the sources is kept as well: the layouts take it in order only, and any new
# file under scripts/ makes it stale. Make holds these files to be very old, so the views
# follow a new layout through the checksums of its files, which the inputs step keeps. A layout
# written again with the same content leaves its views as they are.
views_1250_steps := 1_synth.v 2_floorplan.odb 3_pdn.odb 4_scan.odb 5_place.odb 6_cts.odb 7_route.odb 8_final.odb \
                    final.gds
views_1250_kept := $(foreach layout,$(TILE_1250) $(SLICE_1250),$(addprefix $(layout)/,$(views_1250_steps))) \
                   $(filter %.done,$(views_1250_flow_sdm_tile)) $(ECO_SRC)/applied

# The top's bad inputs are release 1.1's, whose rules eco/views.mk gives in the make whose views
# folder is ECO_VIEWS.
views_1250_make = $(MAKE) --no-print-directory -f Makefile -f $(views_1250_file) $(addprefix -o ,$(views_1250_kept)) \
  VIEWS=$(VIEWS_1250) VIEW_LEVELS="$(VIEWS_1250_LEVELS)" VIEW_THREADS=$(VIEW_THREADS) \
  VIEW_LAYOUT_sdm_tile=$(TILE_1250) VIEW_LAYOUT_sdm_slice=$(SLICE_1250) TILE_VIEWS=$(TILE_1250_VIEWS) \
  VIEW_LEF_sdm_slice="$(SLICE_1250_LEF)" VIEW_SOURCE_SDC_sdm_tile_func=$(SDC_sdm_tile_1250) \
  VIEW_SOURCE_SDC_sdm_tile_shift=$(SDC_sdm_tile_1250) VIEW_SOURCE_SDC_sdm_slice_func=$(SDC_sdm_slice_1250) \
  ECO_VIEWS=$(VIEWS_1250)

.PHONY: views-1250 views-1250-check views-1250-check-bad views-1250-inputs

ifneq ($(VIEWS),$(VIEWS_1250))

# INPUTS
# Every file must be there and up to date with its flow, which make answers without running
# anything (-q), leaving out the patched copy of the sources. A level's checksums are written
# again only when one has changed.
views-1250-inputs:
	@missing=""; \
	for file in $(foreach level,$(VIEWS_1250_LEVELS),$(views_1250_files_$(level)) $(views_1250_flow_$(level))); do \
	  [ -e $$file ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "FAIL inputs: no$$missing"; exit 1; fi
	+@$(foreach level,$(VIEWS_1250_LEVELS),$(MAKE) --no-print-directory -f Makefile -q -o $(ECO_SRC)/applied \
	  $(views_1250_flow_$(level)) || \
	  { echo "FAIL inputs: $(views_1250_layout_$(level)) or its flow views are older than their flow"; exit 1; };)
	@mkdir -p $(VIEWS_1250)/inputs
	@$(foreach level,$(VIEWS_1250_LEVELS),md5sum $(views_1250_files_$(level)) > $(call views_1250_sums,$(level)).new; \
	  if cmp -s $(call views_1250_sums,$(level)).new $(call views_1250_sums,$(level)); then \
	    rm $(call views_1250_sums,$(level)).new; \
	  else mv $(call views_1250_sums,$(level)).new $(call views_1250_sums,$(level)); fi;)
	@echo "inputs: $(foreach level,$(VIEWS_1250_LEVELS),$(views_1250_layout_$(level)))"

# A layout written again while its views were made leaves them mixed. The next run makes them
# again, since the checksums change.
define views_1250_unchanged
@$(foreach level,$(VIEWS_1250_LEVELS),md5sum $(views_1250_files_$(level)) | cmp -s - $(call views_1250_sums,$(level)) || \
  { echo "FAIL inputs: $(views_1250_layout_$(level)) changed while its views were made"; exit 1; };)
endef

# VIEWS AND CHECKS
views-1250: views-1250-inputs
	+@$(views_1250_make) views
	$(views_1250_unchanged)

views-1250-check: views-1250-inputs
	+@$(views_1250_make) $(addprefix views-1250-check-,$(VIEWS_1250_LEVELS))
	$(views_1250_unchanged)

views-1250-check-bad: views-1250-inputs
	+@$(views_1250_make) $(addprefix views-1250-check-bad-,$(VIEWS_1250_LEVELS))
	$(views_1250_unchanged)

else

# The targets below run only in the views' make.
.PHONY: views-1250-check-sdm_tile views-1250-check-sdm_slice views-1250-check-bad-sdm_tile \
        views-1250-check-bad-sdm_slice

$(foreach level,$(VIEW_LEVELS),$(eval $(filter $(VIEWS)/$(level)/%,$(view_files)): $(call views_1250_sums,$(level))))

views-1250-check-sdm_tile: $(VIEW_CHECKS)/pins_sdm_tile.log $(VIEW_CHECKS)/session_sdm_tile_func.log \
                           $(VIEW_CHECKS)/session_sdm_tile_shift.log

views-1250-check-sdm_slice: $(VIEW_CHECKS)/pins_sdm_slice.log $(VIEW_CHECKS)/session_sdm_slice_func.log \
                            $(VIEW_CHECKS)/session_sdm_slice_shift.log views-check-liberty

# Both levels' bad inputs of the pins and session checks write the same logs, which are kept
# under the level's name.
views-1250-check-bad-sdm_tile: views-check-pins-bad views-check-sessions-bad
	@cd $(VIEW_CHECKS) && mv pins_bad.log pins_bad_sdm_tile.log && mv session_bad.log session_bad_sdm_tile.log

views-1250-check-bad-sdm_slice: eco-views-check-pins-bad eco-views-check-sessions-bad views-check-liberty-bad
	@cd $(VIEW_CHECKS) && mv pins_bad.log pins_bad_sdm_slice.log && mv session_bad.log session_bad_sdm_slice.log

endif
endif
