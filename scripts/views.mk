# HAND-OFF VIEWS
# The views of both levels for chip integration in build/views/LEVEL, from the routed levels,
# and the read-back checks of them in build/views/checks. Each layout session and each check runs
# on VIEW_THREADS threads, whatever NUM_CORES the flow runs on.
VIEWS := build/views
VIEW_THREADS := 4
VIEW_LEVELS := sdm_tile sdm_slice
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_LOGS := $(VIEWS)/logs
VIEW_WORK := $(VIEWS)/work
VIEW_CHECKS := $(VIEWS)/checks

# The layout tool's thread count follows NUM_CORES, and the scripts read it from the environment.
$(VIEWS)/%: private NUM_CORES := $(VIEW_THREADS)
view_env = NUM_CORES=$(VIEW_THREADS)

view_sta = sta -no_init -no_splash -exit -threads $(VIEW_THREADS)
upper = $(shell echo $(1) | tr a-z A-Z)

# The top's port drivers are the kit's RVT buffer, read beside the flow's flavours.
$(foreach corner,$(VIEW_CORNERS),$(eval VIEW_DRIVER_LIB_$(corner) := \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(call upper,$(corner))_nldm_220122.lib.gz))

# CELL VIEWS
# The kit's clock gates pass no rising edge in the timer while their enable or test enable is
# held at 1, through a condition on the clock arc, which leaves the registers behind them
# untimed in shift. Every hand-off session reads copies of the sequential libraries without
# that condition.
VIEW_LIBS := $(VIEW_WORK)/libs
view_lib_files = $(foreach lib,$(LIB_FILES_$(1)),$(if $(findstring _SEQ_,$(lib)),$(VIEW_LIBS)/$(notdir $(lib)),$(lib)))
view_mended_libs = $(filter $(VIEW_LIBS)/%,$(call view_lib_files,$(1)))

$(VIEW_LIBS)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.tmp
	@test $$(( $$(wc -l < $<) - $$(wc -l < $@.tmp) )) -gt 0 || { echo "no clock gate condition in $<"; exit 1; }
	@mv $@.tmp $@

# LEVELS
# Each level's routed layout, and the tile's views that the top's views and checks read.
VIEW_LAYOUT_sdm_tile := build/sdm_tile
VIEW_LAYOUT_sdm_slice := build/sdm_slice
VIEW_TILE := $(VIEWS)/sdm_tile
VIEW_LEF_sdm_tile := $(SC_LEF)
VIEW_LEF_sdm_slice := $(SLICE_LEF)
VIEW_SUPPLY_sdm_tile := M6
VIEW_SUPPLY_sdm_slice := M8 M9
VIEW_SOURCE_SDC_sdm_tile_func := constraints/sdm_tile.sdc
VIEW_SOURCE_SDC_sdm_tile_shift := constraints/sdm_tile.sdc
VIEW_SOURCE_SDC_sdm_slice_func := constraints/sdm_slice.sdc
VIEW_SOURCE_SDC_sdm_slice_shift := constraints/sdm_slice_shift.sdc

# Cell views of a level at one corner. The constraints are written against the tile views that
# the top was built and signed off with; the top's Liberty is timed with the tile's hand-off
# Liberty of the same mode and corner. The macro's Liberty comes last, since the first one read
# sets the units.
# $(call view_cell_libs,LEVEL,CORNER) and $(call view_block_libs,LEVEL,MODE,CORNER)
view_cell_libs = $(call view_lib_files,$(2)) $(if $(filter sdm_slice,$(1)),$(VIEW_DRIVER_LIB_$(2)))
view_flow_libs = $(call view_cell_libs,$(1),$(2)) $(if $(filter sdm_slice,$(1)),$(TILE_VIEWS)/sdm_tile_$(2).lib $(MACRO_LIB))
view_block_libs = $(call view_lib_files,$(3)) \
  $(if $(filter sdm_slice,$(1)),$(VIEW_TILE)/sdm_tile_$(2)_$(3).lib $(MACRO_LIB))

view_files = $(foreach level,$(VIEW_LEVELS),$(addprefix $(VIEWS)/$(level)/$(level), \
  .gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc \
  $(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).lib))))

.PHONY: views views-check views-check-bad views-check-pins views-check-sessions views-check-liberty \
        views-check-pins-bad views-check-sessions-bad views-check-liberty-bad clean-views

views: $(view_files)

clean-views:
	rm -rf $(VIEWS)

# $(call view_rules,LEVEL)
define view_rules
# GDS, NETLIST
# Copies of the routed level's, so that the hand-off folder stands alone.
$(VIEWS)/$(1)/$(1).gds: $(VIEW_LAYOUT_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(1).v: $(VIEW_LAYOUT_$(1))/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# PARASITICS
$(addprefix $(VIEWS)/$(1)/$(1)_,$(addsuffix .spef,$(VIEW_CORNERS))) &: $(VIEW_LAYOUT_$(1))/8_final.odb flow/common/handoff_spef.tcl
	@mkdir -p $$(@D) $(VIEW_LOGS)
	@echo "$(VIEWS)/$(1)/$(1)_*.spef"; $(view_env) DESIGN_NAME=$(1) SC_LEF="$(VIEW_LEF_$(1))" HANDOFF_ODB=$(VIEW_LAYOUT_$(1))/8_final.odb \
	  HANDOFF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  HANDOFF_SPEF_FILES="$(addprefix $(VIEWS)/$(1)/$(1)_,$(addsuffix .spef,$(VIEW_CORNERS)))" \
	  $$(call run_layout,flow/common/handoff_spef.tcl,$(VIEW_LOGS)/$(1)_spef.log)
endef

# CONSTRAINTS
# Stand-alone constraints of each mode, and a copy without the port drivers for the timing
# views, from the project's constraints read on the routed level at every corner.
# $(call view_sdc_rule,LEVEL,MODE)
define view_sdc_rule
$(VIEWS)/$(1)/$(1)_$(2).sdc $(VIEW_WORK)/$(1)_$(2)_view.sdc &: $(VIEW_LAYOUT_$(1))/final.def $(VIEWS)/$(1)/$(1)_ss.spef \
    $(VIEW_SOURCE_SDC_$(1)_$(2)) flow/common/handoff_sdc.tcl $(foreach corner,$(VIEW_CORNERS),$(call view_mended_libs,$(corner))) \
    $(if $(filter sdm_slice,$(1)),$(TILE_VIEWS)/ss.done $(TILE_VIEWS)/tt.done $(TILE_VIEWS)/ff.done)
	@mkdir -p $(VIEWS)/$(1) $(VIEW_WORK) $(VIEW_LOGS)
	@echo "$(VIEWS)/$(1)/$(1)_$(2).sdc"; $(view_env) DESIGN_NAME=$(1) SC_LEF="$(VIEW_LEF_$(1))" HANDOFF_CORNERS="$(VIEW_CORNERS)" \
	  $(foreach corner,$(VIEW_CORNERS),HANDOFF_LIB_$(corner)="$(call view_flow_libs,$(1),$(corner))") \
	  HANDOFF_DEF=$(VIEW_LAYOUT_$(1))/final.def HANDOFF_SPEF=$(VIEWS)/$(1)/$(1)_ss.spef HANDOFF_MODE=$(2) \
	  HANDOFF_SOURCE_SDC=$(VIEW_SOURCE_SDC_$(1)_$(2)) HANDOFF_SDC=$(VIEWS)/$(1)/$(1)_$(2).sdc \
	  HANDOFF_VIEW_SDC=$(VIEW_WORK)/$(1)_$(2)_view.sdc \
	  $$(call run_layout,flow/common/handoff_sdc.tcl,$(VIEW_LOGS)/$(1)_$(2)_sdc.log)
endef

# TIMING VIEWS
# $(call view_liberty_rule,LEVEL,MODE,CORNER): one corner and mode a session, since with several
# corners loaded the fast view takes the slow corner's clock to output.
define view_liberty_rule
$(VIEWS)/$(1)/$(1)_$(2)_$(3).lib: $(VIEW_LAYOUT_$(1))/final.def $(VIEWS)/$(1)/$(1)_$(3).spef $(VIEW_WORK)/$(1)_$(2)_view.sdc \
    flow/common/handoff_liberty.tcl $(call view_mended_libs,$(3)) \
    $(if $(filter sdm_slice,$(1)),$(VIEW_TILE)/sdm_tile_$(2)_$(3).lib)
	@echo "$$@"; $(view_env) DESIGN_NAME=$(1) SC_LEF="$(VIEW_LEF_$(1))" LIB_FILES="$(call view_block_libs,$(1),$(2),$(3))" \
	  HANDOFF_CORNER=$(3) HANDOFF_MODE=$(2) HANDOFF_DEF=$(VIEW_LAYOUT_$(1))/final.def HANDOFF_SPEF=$(VIEWS)/$(1)/$(1)_$(3).spef \
	  HANDOFF_VIEW_SDC=$(VIEW_WORK)/$(1)_$(2)_view.sdc HANDOFF_LIB=$$@ \
	  $$(call run_layout,flow/common/handoff_liberty.tcl,$(VIEW_LOGS)/$(1)_$(2)_$(3)_lib.log)
	@tail -n 1 $(VIEW_LOGS)/$(1)_$(2)_$(3)_lib.log
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_rules,$(level))))
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc_rule,$(level),$(mode)))))
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call view_liberty_rule,$(level),$(mode),$(corner))))))

# ABSTRACTS
# The tile's is the one that the top was built with. The top's is written from its routed DEF.
$(VIEWS)/sdm_tile/sdm_tile.lef: $(TILE_LEF)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/sdm_slice/sdm_slice.lef: $(VIEW_LAYOUT_sdm_slice)/final.def flow/common/handoff_lef.tcl $(TILE_LEF)
	@mkdir -p $(@D) $(VIEW_LOGS)
	@echo "$@"; $(view_env) DESIGN_NAME=sdm_slice SC_LEF="$(VIEW_LEF_sdm_slice)" HANDOFF_DEF=$(VIEW_LAYOUT_sdm_slice)/final.def HANDOFF_LEF=$@ \
	  HANDOFF_SUPPLY_LAYERS="$(VIEW_SUPPLY_sdm_slice)" \
	  $(call run_layout,flow/common/handoff_lef.tcl,$(VIEW_LOGS)/sdm_slice_lef.log)
	@tail -n 1 $(VIEW_LOGS)/sdm_slice_lef.log

# READ-BACK CHECKS
# Each check prints PASS and FAIL lines and fails on a missing file or an unread line, and each
# must fail on its bad input under tests/cases, which views-check-bad shows.
views-check: views-check-pins views-check-sessions views-check-liberty
views-check-bad: views-check-pins-bad views-check-sessions-bad views-check-liberty-bad

# $(call view_expect_failure,COMMAND,LOG,PATTERN): the check must fail with a FAIL line that
# matches the pattern.
define view_expect_failure
@if $(1) > $(2) 2>&1; then echo "a check passed a bad input ($(2))"; exit 1; fi
@grep -E "$(3)" $(2) || { echo "the check failed on $(2) without a line matching $(3)"; exit 1; }
endef

# PINS
# The LEF against the routed DEF and the hand-off GDS.
view_pins_cmd = python3 scripts/check_view_pins.py --lef $(2) --def $(VIEW_LAYOUT_$(1))/final.def --gds $(VIEWS)/$(1)/$(1).gds \
  --top $(1) --tech $(KLAYOUT_TECH) --supply-layers "$(VIEW_SUPPLY_$(1))"

views-check-pins: $(VIEW_CHECKS)/pins_sdm_tile.log $(VIEW_CHECKS)/pins_sdm_slice.log

$(VIEW_CHECKS)/pins_%.log: $(VIEWS)/$$*/$$*.lef $(VIEWS)/$$*/$$*.gds $$(VIEW_LAYOUT_$$*)/final.def scripts/check_view_pins.py
	@mkdir -p $(@D)
	@echo "$@"; $(call view_pins_cmd,$*,$<) > $@.tmp 2>&1 || { grep -E "^(PASS|FAIL|  )" $@.tmp; echo "see $@.tmp"; exit 1; }
	@mv $@.tmp $@
	@grep -E "^(PASS|FAIL)" $@

# The tile's abstract with one pin moved by a track and another on the wrong layer.
views-check-pins-bad: $(VIEWS)/sdm_tile/sdm_tile.lef $(VIEWS)/sdm_tile/sdm_tile.gds tests/cases/moved_lef_pin.tcl \
                      scripts/check_view_pins.py
	@mkdir -p $(VIEW_CHECKS)
	@tclsh tests/cases/moved_lef_pin.tcl $< $(VIEW_CHECKS)/moved_lef_pin.lef
	$(call view_expect_failure,$(call view_pins_cmd,sdm_tile,$(VIEW_CHECKS)/moved_lef_pin.lef),$(VIEW_CHECKS)/pins_bad.log,^FAIL signal pins)

# SESSIONS
# Each level and mode at SS: the project's constraints first, written out as the timer holds
# them, then the hand-off files, which must load cleanly and hold the same constraints. The top
# takes the tile by its hand-off Liberty of the same mode.
# $(call view_session_env,LEVEL,MODE,SDC,SPEF)
view_session_env = CHECK_TOP=$(1) CHECK_NETLISTS=$(VIEWS)/$(1)/$(1).v CHECK_SPEF=$(4) CHECK_SDC=$(3) CHECK_MODE=$(2) \
  CHECK_LIBS="$(call view_block_libs,$(1),$(2),ss) $(if $(filter sdm_slice,$(1)),$(VIEW_DRIVER_LIB_ss))"
view_session_inputs = $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_ss.spef $(VIEWS)/$(1)/$(1)_$(2).sdc \
  $(VIEW_SOURCE_SDC_$(1)_$(2)) scripts/check_view_session.tcl $(call view_mended_libs,ss) \
  $(if $(filter sdm_slice,$(1)),$(VIEW_TILE)/sdm_tile_$(2)_ss.lib)

view_sessions := $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(VIEW_CHECKS)/session_$(level)_$(mode).log))
views-check-sessions: $(view_sessions)

# $(call view_session_rule,LEVEL,MODE)
define view_session_rule
$(VIEW_CHECKS)/session_$(1)_$(2).log: $(call view_session_inputs,$(1),$(2))
	@mkdir -p $$(@D)
	@echo "$$@"; $(call view_session_env,$(1),$(2),$(VIEW_SOURCE_SDC_$(1)_$(2)),$(VIEWS)/$(1)/$(1)_ss.spef) CHECK_REFERENCE=1 \
	  CHECK_WRITTEN_SDC=$$(@D)/session_$(1)_$(2)_project.sdc \
	  $(view_sta) scripts/check_view_session.tcl > $$@.reference 2>&1 || { tail -n 20 $$@.reference; exit 1; }
	@$(call view_session_env,$(1),$(2),$(VIEWS)/$(1)/$(1)_$(2).sdc,$(VIEWS)/$(1)/$(1)_ss.spef) \
	  CHECK_WRITTEN_SDC=$$(@D)/session_$(1)_$(2)_handoff.sdc CHECK_COMPARE_SDC=$$(@D)/session_$(1)_$(2)_project.sdc \
	  $(view_sta) scripts/check_view_session.tcl > $$@.tmp 2>&1 || \
	  { grep -E "^(PASS|FAIL|FIGURE|VIEW|  )" $$@.tmp; echo "see $$@.tmp"; exit 1; }
	@mv $$@.tmp $$@
	@grep -E "^(PASS|FAIL)" $$@
endef
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_session_rule,$(level),$(mode)))))

# The tile's functional constraints with a port renamed, so that one constraint matches nothing
# and its port is left without a budget, and its parasitics with one net left out.
views-check-sessions-bad: $(VIEW_CHECKS)/session_sdm_tile_func.log tests/cases/broken_tile_views.tcl
	@mkdir -p $(VIEW_CHECKS)
	@tclsh tests/cases/broken_tile_views.tcl $(VIEWS)/sdm_tile/sdm_tile_func.sdc $(VIEW_CHECKS)/broken_tile.sdc \
	  $(VIEWS)/sdm_tile/sdm_tile_ss.spef $(VIEW_CHECKS)/broken_tile.spef
	$(call view_expect_failure,$(call view_session_env,sdm_tile,func,$(VIEW_CHECKS)/broken_tile.sdc,$(VIEW_CHECKS)/broken_tile.spef) \
	  CHECK_WRITTEN_SDC=$(VIEW_CHECKS)/session_bad_handoff.sdc CHECK_COMPARE_SDC=$(VIEW_CHECKS)/session_sdm_tile_func_project.sdc \
	  $(view_sta) scripts/check_view_session.tcl,$(VIEW_CHECKS)/session_bad.log,^FAIL parasitics)
	@grep -E "^FAIL (objects|constrained|same constraints)" $(VIEW_CHECKS)/session_bad.log
	@test $$(grep -cE "^FAIL (parasitics|objects|constrained|same constraints)" $(VIEW_CHECKS)/session_bad.log) -eq 4 || \
	  { echo "the session check missed a fault of the bad input"; exit 1; }

# LIBERTY AGAINST FLAT TIMING
# The top's functional Liberty at SS and FF against flat timing of the hand-off netlists and
# parasitics of both levels.
# $(call view_liberty_env,CORNER,PHASE,FIGURES)
view_liberty_env = CHECK_PHASE=$(2) CHECK_CORNER=$(1) CHECK_FIGURES=$(3) CHECK_TOP=sdm_slice CHECK_BLOCK=sdm_tile \
  CHECK_MODE=func CHECK_SDC=$(VIEW_SOURCE_SDC_sdm_slice_func) \
  CHECK_TOP_SPEF=$(VIEWS)/sdm_slice/sdm_slice_$(1).spef CHECK_BLOCK_SPEF=$(VIEW_TILE)/sdm_tile_$(1).spef
view_flat_libs = $(call view_lib_files,$(1)) $(VIEW_DRIVER_LIB_$(1)) $(MACRO_LIB)
view_model_libs = $(call view_lib_files,$(1)) $(VIEW_DRIVER_LIB_$(1)) $(2)

views-check-liberty: $(VIEW_CHECKS)/liberty_ss.log $(VIEW_CHECKS)/liberty_ff.log

$(VIEW_CHECKS)/flat_%.txt: $(VIEWS)/sdm_slice/sdm_slice.v $(VIEW_TILE)/sdm_tile.v $(VIEWS)/sdm_slice/sdm_slice_%.spef \
                           $(VIEW_TILE)/sdm_tile_%.spef $(VIEW_SOURCE_SDC_sdm_slice_func) scripts/check_view_liberty.tcl \
                           $$(call view_mended_libs,$$*)
	@mkdir -p $(@D)
	@echo "$@"; $(call view_liberty_env,$*,flat,$@.tmp) CHECK_LIBS="$(call view_flat_libs,$*)" \
	  CHECK_NETLISTS="$(VIEW_TILE)/sdm_tile.v $(VIEWS)/sdm_slice/sdm_slice.v" \
	  $(view_sta) scripts/check_view_liberty.tcl > $(@D)/flat_$*.log 2>&1 || { tail -n 20 $(@D)/flat_$*.log; exit 1; }
	@mv $@.tmp $@

$(VIEW_CHECKS)/liberty_%.log: $(VIEW_CHECKS)/flat_%.txt $(VIEWS)/sdm_slice/sdm_slice_func_%.lib $(VIEWS)/sdm_slice/sdm_slice.v
	@echo "$@"; $(call view_liberty_env,$*,model,$<) CHECK_NETLISTS=$(VIEWS)/sdm_slice/sdm_slice.v \
	  CHECK_LIBS="$(call view_model_libs,$*,$(VIEWS)/sdm_slice/sdm_slice_func_$*.lib)" \
	  $(view_sta) scripts/check_view_liberty.tcl > $@.tmp 2>&1 || \
	  { grep -E "^(PASS|FAIL|VIEW|flat minus)" $@.tmp; echo "see $@.tmp"; exit 1; }
	@mv $@.tmp $@
	@grep -E "^(FAIL|VIEW|flat minus)" $@

# The top's Liberty at SS with the setup of the sample inputs shortened, which flat timing does
# not see.
views-check-liberty-bad: $(VIEW_CHECKS)/flat_ss.txt $(VIEWS)/sdm_slice/sdm_slice_func_ss.lib tests/cases/short_input_setup.tcl
	@tclsh tests/cases/short_input_setup.tcl $(VIEWS)/sdm_slice/sdm_slice_func_ss.lib $(VIEW_CHECKS)/short_input_setup.lib
	$(call view_expect_failure,$(call view_liberty_env,ss,model,$(VIEW_CHECKS)/flat_ss.txt) \
	  CHECK_NETLISTS=$(VIEWS)/sdm_slice/sdm_slice.v \
	  CHECK_LIBS="$(call view_model_libs,ss,$(VIEW_CHECKS)/short_input_setup.lib)" \
	  $(view_sta) scripts/check_view_liberty.tcl,$(VIEW_CHECKS)/liberty_bad.log,^FAIL in_data register max)
