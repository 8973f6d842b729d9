# RELEASE 2.1 VIEWS
# Release 2.1's views of both levels are made and read back by the rules of scripts/views.mk, in
# a make of their own that reads the release 2.1 layouts and writes to build/views_1250_si. The
# top's views take the release 2.1 tile's hand-off views made there, and the constraints are
# release 2.0's. The read-back targets are those of scripts/views_1250.mk, which the views' make
# defines for the folder given as VIEWS_1250.
ifndef views_si_read
views_si_read := 1

VIEWS_SI := build/views_1250_si

# The top's views need the tile's, so the levels are sdm_tile alone or both.
VIEWS_SI_LEVELS ?= sdm_tile sdm_slice

# LAYOUTS
# As in scripts/views_1250.mk: the files that the views read, with their checksums, and the files
# that make must find up to date with their flow.
views_si_layout_sdm_tile := $(TILE_SI)
views_si_layout_sdm_slice := $(SLICE_SI)
views_si_files_sdm_tile := $(addprefix $(TILE_SI)/,8_final.odb final.def final.v final.gds) \
                           $(addprefix $(TILE_SI_VIEWS)/,sdm_tile.lef sdm_tile_ss.lib sdm_tile_ff.lib sdm_tile_tt.lib)
views_si_files_sdm_slice := $(addprefix $(SLICE_SI)/,8_final.odb final.def final.v final.gds)
views_si_flow_sdm_tile := $(addprefix $(TILE_SI)/,8_final.odb final.gds) \
                          $(addprefix $(TILE_SI_VIEWS)/,ss.done ff.done tt.done)
views_si_flow_sdm_slice := $(addprefix $(SLICE_SI)/,8_final.odb final.gds)
views_si_sums = $(VIEWS_SI)/inputs/$(1).md5

views_si_kept := $(foreach layout,$(TILE_SI) $(SLICE_SI),$(addprefix $(layout)/,$(views_1250_steps))) \
                 $(filter %.done,$(views_si_flow_sdm_tile)) $(ECO_SRC)/applied

views_si_make = $(MAKE) --no-print-directory -f Makefile $(addprefix -o ,$(views_si_kept)) \
  VIEWS=$(VIEWS_SI) VIEW_LEVELS="$(VIEWS_SI_LEVELS)" VIEW_THREADS=$(VIEW_THREADS) \
  VIEW_LAYOUT_sdm_tile=$(TILE_SI) VIEW_LAYOUT_sdm_slice=$(SLICE_SI) TILE_VIEWS=$(TILE_SI_VIEWS) \
  VIEW_LEF_sdm_slice="$(SLICE_SI_LEF)" VIEW_SOURCE_SDC_sdm_tile_func=$(SDC_sdm_tile_1250_si) \
  VIEW_SOURCE_SDC_sdm_tile_shift=$(SDC_sdm_tile_1250_si) VIEW_SOURCE_SDC_sdm_slice_func=$(SDC_sdm_slice_1250_si) \
  ECO_VIEWS=$(VIEWS_SI) VIEWS_1250=$(VIEWS_SI)

.PHONY: views-si views-si-check views-si-check-bad views-si-inputs

ifneq ($(VIEWS),$(VIEWS_SI))

# INPUTS
views-si-inputs:
	@missing=""; \
	for file in $(foreach level,$(VIEWS_SI_LEVELS),$(views_si_files_$(level)) $(views_si_flow_$(level))); do \
	  [ -e $$file ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "FAIL inputs: no$$missing"; exit 1; fi
	+@$(foreach level,$(VIEWS_SI_LEVELS),$(MAKE) --no-print-directory -f Makefile -q -o $(ECO_SRC)/applied \
	  $(views_si_flow_$(level)) || \
	  { echo "FAIL inputs: $(views_si_layout_$(level)) or its flow views are older than their flow"; exit 1; };)
	@mkdir -p $(VIEWS_SI)/inputs
	@$(foreach level,$(VIEWS_SI_LEVELS),md5sum $(views_si_files_$(level)) > $(call views_si_sums,$(level)).new; \
	  if cmp -s $(call views_si_sums,$(level)).new $(call views_si_sums,$(level)); then \
	    rm $(call views_si_sums,$(level)).new; \
	  else mv $(call views_si_sums,$(level)).new $(call views_si_sums,$(level)); fi;)
	@echo "inputs: $(foreach level,$(VIEWS_SI_LEVELS),$(views_si_layout_$(level)))"

define views_si_unchanged
@$(foreach level,$(VIEWS_SI_LEVELS),md5sum $(views_si_files_$(level)) | cmp -s - $(call views_si_sums,$(level)) || \
  { echo "FAIL inputs: $(views_si_layout_$(level)) changed while its views were made"; exit 1; };)
endef

# VIEWS AND CHECKS
views-si: views-si-inputs
	+@$(views_si_make) views
	$(views_si_unchanged)

views-si-check: views-si-inputs
	+@$(views_si_make) $(addprefix views-1250-check-,$(VIEWS_SI_LEVELS))
	$(views_si_unchanged)

views-si-check-bad: views-si-inputs
	+@$(views_si_make) $(addprefix views-1250-check-bad-,$(VIEWS_SI_LEVELS))
	$(views_si_unchanged)

endif
endif
