# RELEASE 1.1 VIEWS
# Release 1.1 changes only the top. Its views are made and read back by the rules of
# scripts/views.mk, in a make of its own that reads the ECO's layout, writes to build/views_eco
# and takes the tile's views of release 1.0 in build/views/sdm_tile as they stand. With
# ECO_LAYOUT=build/sdm_slice and another ECO_VIEWS the same views are made of release 1.0's top.
# The file is read after scripts/views.mk, by the Makefile or by make -f Makefile -f eco/views.mk.
ifndef eco_views_read
eco_views_read := 1
eco_views_file := $(lastword $(MAKEFILE_LIST))

ECO_LAYOUT ?= build/sdm_slice_eco
ECO_VIEWS ?= build/views_eco

eco_view_make = $(MAKE) --no-print-directory -f Makefile -f $(eco_views_file) VIEWS=$(ECO_VIEWS) \
  VIEW_LEVELS=sdm_slice VIEW_LAYOUT_sdm_slice=$(ECO_LAYOUT) VIEW_TILE=$(VIEW_TILE)

.PHONY: eco-views eco-views-check eco-views-check-bad eco-views-inputs

ifneq ($(VIEWS),$(ECO_VIEWS))

# INPUTS
# Make would rebuild a stale layout or tile view from its flow inside the views' make, so every
# one must be up to date first. The tile's hand-off views have no rule in that make and are
# only required to exist.
eco_view_layout := $(addprefix $(ECO_LAYOUT)/,8_final.odb final.def final.v final.gds) \
                   $(TILE_VIEWS)/ss.done $(TILE_VIEWS)/ff.done $(TILE_VIEWS)/tt.done
eco_tile_views := $(VIEW_TILE)/sdm_tile.v $(foreach corner,$(VIEW_CORNERS),$(VIEW_TILE)/sdm_tile_$(corner).spef \
                  $(foreach mode,$(VIEW_MODES),$(VIEW_TILE)/sdm_tile_$(mode)_$(corner).lib))

eco-views-inputs:
	@missing=""; \
	for file in $(eco_view_layout) $(eco_tile_views); do \
	  [ -e $$file ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "FAIL inputs: no$$missing"; exit 1; fi
	+@$(MAKE) --no-print-directory -f Makefile -q $(eco_view_layout) || \
	  { echo "FAIL inputs: $(ECO_LAYOUT) or $(TILE_VIEWS) is older than its flow"; exit 1; }
	@echo "inputs: $(ECO_LAYOUT), tile views of $(VIEW_TILE)"

# VIEWS AND CHECKS
eco-views: eco-views-inputs
	+@$(eco_view_make) views

eco-views-check: eco-views-inputs
	+@$(eco_view_make) eco-views-check-pins views-check-sessions views-check-liberty

eco-views-check-bad: eco-views-inputs
	+@$(eco_view_make) eco-views-check-pins-bad eco-views-check-sessions-bad views-check-liberty-bad

else

# The targets below run only in the views' make, where VIEWS and VIEW_CHECKS are the ECO's.
.PHONY: eco-views-check-pins eco-views-check-pins-bad eco-views-check-sessions-bad

eco-views-check-pins: $(VIEW_CHECKS)/pins_sdm_slice.log

# The top's abstract with one pin moved by a track and another on the wrong layer. The test case
# changes the first two pins of the file, and the top's abstract begins with its supply pins, so
# a copy with the supply pins moved after the signal pins goes to it.
eco-views-check-pins-bad: $(VIEWS)/sdm_slice/sdm_slice.lef $(VIEWS)/sdm_slice/sdm_slice.gds tests/cases/moved_lef_pin.tcl \
                          scripts/check_view_pins.py
	@mkdir -p $(VIEW_CHECKS)
	@awk '/^ *PIN (VDD|VSS)$$/ { supply = 1 } supply { held = held $$0 "\n"; if (/^ *END (VDD|VSS)$$/) supply = 0; next } \
	  /^ *OBS$$/ { printf "%s", held } { print }' $< > $(VIEW_CHECKS)/signal_pins_first.lef
	@tclsh tests/cases/moved_lef_pin.tcl $(VIEW_CHECKS)/signal_pins_first.lef $(VIEW_CHECKS)/moved_lef_pin.lef \
	  > $(VIEW_CHECKS)/moved_lef_pin.txt
	@cat $(VIEW_CHECKS)/moved_lef_pin.txt
	@grep -q "^moved" $(VIEW_CHECKS)/moved_lef_pin.txt && grep -q "^put" $(VIEW_CHECKS)/moved_lef_pin.txt || \
	  { echo "the test case changed no signal pin of $<"; exit 1; }
	$(call view_expect_failure,$(call view_pins_cmd,sdm_slice,$(VIEW_CHECKS)/moved_lef_pin.lef),$(VIEW_CHECKS)/pins_bad.log,^FAIL signal pins)

# The top's functional constraints with in_valid renamed, so that one constraint matches nothing
# and in_valid has no input delay, and its parasitics without the first net.
eco-views-check-sessions-bad: $(VIEW_CHECKS)/session_sdm_slice_func.log
	@sed 's/\<in_valid\>/in_enable/g' $(VIEWS)/sdm_slice/sdm_slice_func.sdc > $(VIEW_CHECKS)/broken_top.sdc
	@grep -q in_enable $(VIEW_CHECKS)/broken_top.sdc || \
	  { echo "no in_valid in $(VIEWS)/sdm_slice/sdm_slice_func.sdc"; exit 1; }
	@awk '!done && /^\*D_NET / { skip = 1; print "left out " $$2 > "/dev/stderr" } \
	  skip { if (/^\*END/) { skip = 0; done = 1 }; next } { print }' \
	  $(VIEWS)/sdm_slice/sdm_slice_ss.spef > $(VIEW_CHECKS)/broken_top.spef
	$(call view_expect_failure,$(call view_session_env,sdm_slice,func,$(VIEW_CHECKS)/broken_top.sdc,$(VIEW_CHECKS)/broken_top.spef) \
	  CHECK_WRITTEN_SDC=$(VIEW_CHECKS)/session_bad_handoff.sdc CHECK_COMPARE_SDC=$(VIEW_CHECKS)/session_sdm_slice_func_project.sdc \
	  $(view_sta) scripts/check_view_session.tcl,$(VIEW_CHECKS)/session_bad.log,^FAIL parasitics)
	@grep -E "^FAIL (objects|constrained|same constraints)" $(VIEW_CHECKS)/session_bad.log
	@test $$(grep -cE "^FAIL (parasitics|objects|constrained|same constraints)" $(VIEW_CHECKS)/session_bad.log) -eq 4 || \
	  { echo "the session check missed a fault of the bad input"; exit 1; }

endif
endif
