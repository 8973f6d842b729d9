# CROSSTALK MARGIN
# The crosstalk margin of a routed level (specification, section "Crosstalk margin"): each
# endpoint's sign-off slack in func less its crosstalk delta, setup at SS and hold at FF. The
# delta comes from one layout-tool session per corner on sign-off's own extraction of the
# layout (scripts/crosstalk_margin.tcl), timed without and with the tool's delay for switching
# neighbours. scripts/crosstalk_margin.py compares the two with sign-off's slack of every
# endpoint, checks that the session without the term agrees with sign-off on the worst paths,
# and sorts the ends under the target into net classes. Each level's sign-off run must have run
# first (build/signoff/LEVEL); the target fails when its reports are missing.
#
# make xtalk-LEVEL writes build/xtalk/LEVEL/margin.rpt for LEVEL in XTALK_LEVELS.
XTALK := build/xtalk
XTALK_DETAIL_PS := 15
XTALK_LEVELS := sdm_tile sdm_slice_eco sdm_tile_1250 sdm_slice_1250

# Per level: the flow folder, the layout that sign-off read, the design and the sessions' cells.
XT_FLOW_sdm_tile := sdm_tile
XT_DEF_sdm_tile := build/sdm_tile/final.def
XT_DESIGN_sdm_tile := sdm_tile
XT_KIND_sdm_tile := tile
XT_ENV_ss_sdm_tile := LIB_FILES="$(LIB_FILES_ss)"
XT_ENV_ff_sdm_tile := LIB_FILES="$(LIB_FILES_ff)"
XT_INPUTS_sdm_tile :=

XT_FLOW_sdm_slice_eco := sdm_slice
XT_DEF_sdm_slice_eco := $(ECO)/final.def
XT_DESIGN_sdm_slice_eco := sdm_slice
XT_KIND_sdm_slice_eco := top
XT_ENV_ss_sdm_slice_eco := SC_LEF="$(SLICE_LEF)" LIB_FILES="$(SLICE_LIB_ss)"
XT_ENV_ff_sdm_slice_eco := SC_LEF="$(SLICE_LEF)" LIB_FILES="$(SLICE_LIB_ff)"
XT_INPUTS_sdm_slice_eco := $(TILE_LEF) $(TILE_LIB_ss) $(TILE_LIB_ff)

XT_FLOW_sdm_tile_1250 := sdm_tile_1250
XT_DEF_sdm_tile_1250 := $(TILE_1250)/final.def
XT_DESIGN_sdm_tile_1250 := sdm_tile
XT_KIND_sdm_tile_1250 := tile
XT_ENV_ss_sdm_tile_1250 := LIB_FILES="$(LIB_FILES_ss)"
XT_ENV_ff_sdm_tile_1250 := LIB_FILES="$(LIB_FILES_ff)"
XT_INPUTS_sdm_tile_1250 :=

XT_FLOW_sdm_slice_1250 := sdm_slice_1250
XT_DEF_sdm_slice_1250 := $(SLICE_1250)/final.def
XT_DESIGN_sdm_slice_1250 := sdm_slice
XT_KIND_sdm_slice_1250 := top
XT_ENV_ss_sdm_slice_1250 := SC_LEF="$(SLICE_1250_LEF)" LIB_FILES="$(SLICE_1250_LIB_ss)"
XT_ENV_ff_sdm_slice_1250 := SC_LEF="$(SLICE_1250_LEF)" LIB_FILES="$(SLICE_1250_LIB_ff)"
XT_INPUTS_sdm_slice_1250 := $(TILE_1250_LEF) $(TILE_1250_LIB_ss) $(TILE_1250_LIB_ff)

# $(call xt_session,LEVEL,SIDE,CORNER,ROLE,LIBCORNER)
define xt_session
@mkdir -p $(XTALK)/$(1)/logs
@echo "$(XTALK)/$(1): $(2) at $(3)"; cd $(CURDIR) && DESIGN_NAME=$(XT_DESIGN_$(1)) SDC_FILE=$(CURDIR)/$(SDC_$(XT_FLOW_$(1))) \
  FLOW_DIR=$(CURDIR)/flow/$(XT_FLOW_$(1)) RESULTS_DIR=$(CURDIR)/$(XTALK)/$(1) REPORTS_DIR=$(CURDIR)/$(XTALK)/$(1)/reports \
  HOOK_DIR=$(SI_HOOK_DIR) $(XT_ENV_$(5)_$(1)) \
  XT_DEF=$(CURDIR)/$(XT_DEF_$(1)) XT_SPEF=$(CURDIR)/build/signoff/$(1)/parasitics/$(3).spef XT_SIDE=$(2) \
  XT_OUT=$(CURDIR)/$(XTALK)/$(1) XT_DETAIL=$(XTALK_DETAIL_PS) SIGNOFF_MODE=func SIGNOFF_CORNER=$(3) SIGNOFF_ROLE=$(4) \
  $(call run_layout,scripts/crosstalk_margin.tcl,$(XTALK)/$(1)/logs/session_$(2).log)
endef

xt_signoff = build/signoff/$(1)/report.json build/signoff/$(1)/parasitics/SS.spef build/signoff/$(1)/parasitics/FF.spef \
             build/signoff/$(1)/timing/func/SS/sta.tsv build/signoff/$(1)/timing/func/FF/sta.tsv

# Sign-off's own outputs are not remade here: a level without them fails with the file named.
build/signoff/%/report.json build/signoff/%/parasitics/SS.spef build/signoff/%/parasitics/FF.spef \
build/signoff/%/timing/func/SS/sta.tsv build/signoff/%/timing/func/FF/sta.tsv:
	@echo "no $@: run the level's sign-off first"; exit 1

.PHONY: $(addprefix xtalk-,$(XTALK_LEVELS))
$(XTALK)/%/ends_max.tsv: $$(XT_DEF_$$*) $$(call xt_signoff,$$*) scripts/crosstalk_margin.tcl $(SI_HOOK_DIR)/crosstalk_term.tcl \
                         $$(XT_INPUTS_$$*) $$(SDC_$$(XT_FLOW_$$*)) $(COMMON_TCL)
	$(call xt_session,$*,max,SS,slow,ss)

$(XTALK)/%/ends_min.tsv: $$(XT_DEF_$$*) $$(call xt_signoff,$$*) scripts/crosstalk_margin.tcl $(SI_HOOK_DIR)/crosstalk_term.tcl \
                         $$(XT_INPUTS_$$*) $$(SDC_$$(XT_FLOW_$$*)) $(COMMON_TCL)
	$(call xt_session,$*,min,FF,fast,ff)

# The report is kept when a target is missed (exit 1), so that the classes can be read; a check
# that cannot run (exit 2: a missing report, an unparsed line, an end without a delta, or a
# session that does not agree with sign-off) leaves none. xtalk-LEVEL fails on any FAIL line.
$(XTALK)/%/margin.rpt: $(XTALK)/%/ends_max.tsv $(XTALK)/%/ends_min.tsv scripts/crosstalk_margin.py $$(XT_DEF_$$*)
	@echo "$@"; python3 scripts/crosstalk_margin.py --level $* --kind $(XT_KIND_$*) --signoff build/signoff/$* \
	  --session $(XTALK)/$* --def $(XT_DEF_$*) --out $@.tmp > $(XTALK)/$*/logs/margin.log 2>&1; \
	  status=$$?; if [ $$status -gt 1 ] || [ ! -s $@.tmp ]; then tail -n 20 $(XTALK)/$*/logs/margin.log; rm -f $@.tmp; exit 1; fi; \
	  mv $@.tmp $@

$(addprefix xtalk-,$(XTALK_LEVELS)): xtalk-%: $(XTALK)/%/margin.rpt
	@grep -E "^(PASS|FAIL|CORRELATION)" $<
	@! grep -q "^FAIL" $<

# BAD INPUTS
# The margin check must not run on a session that lost an end (an end without a delta), on a
# sign-off report with an unparsed slack line, or without sign-off's report: each must fail with
# its own message. They use the release 2.0 tile's session and sign-off reports.
XT_BAD := $(XTALK)/bad
xt_bad_run = python3 scripts/crosstalk_margin.py --level bad --kind tile --signoff $(1) --session $(2) \
             --def $(XT_DEF_sdm_tile_1250) --out $(XT_BAD)/margin.rpt
.PHONY: xtalk-bad
xtalk-bad: $(XTALK)/sdm_tile_1250/ends_max.tsv $(XTALK)/sdm_tile_1250/ends_min.tsv scripts/crosstalk_margin.py
	@rm -rf $(XT_BAD) && mkdir -p $(XT_BAD)/session $(XT_BAD)/signoff/timing/func/SS $(XT_BAD)/signoff/timing/func/FF
	@cp $(XTALK)/sdm_tile_1250/ends_*.tsv $(XTALK)/sdm_tile_1250/paths_*.rpt $(XT_BAD)/session/
	@sed -i '2d' $(XT_BAD)/session/ends_max.tsv
	@if $(call xt_bad_run,build/signoff/sdm_tile_1250,$(XT_BAD)/session) > $(XT_BAD)/lost_end.log 2>&1; then \
	  echo "the margin check passed a session that lost an end"; exit 1; fi
	@grep -E "^FAIL check: .*without a delta" $(XT_BAD)/lost_end.log
	@cp $(XTALK)/sdm_tile_1250/ends_max.tsv $(XT_BAD)/session/
	@cp build/signoff/sdm_tile_1250/timing/func/FF/sta.tsv $(XT_BAD)/signoff/timing/func/FF/
	@sed '0,/^slack\tmax/s/^\(slack\tmax\t[^\t]*\t[^\t]*\t\)[^\t]*/\1n\/a/' build/signoff/sdm_tile_1250/timing/func/SS/sta.tsv \
	  > $(XT_BAD)/signoff/timing/func/SS/sta.tsv
	@if $(call xt_bad_run,$(XT_BAD)/signoff,$(XT_BAD)/session) > $(XT_BAD)/unparsed.log 2>&1; then \
	  echo "the margin check passed an unparsed slack"; exit 1; fi
	@grep -E "^FAIL check: .*unparsed slack" $(XT_BAD)/unparsed.log
	@rm $(XT_BAD)/signoff/timing/func/SS/sta.tsv
	@if $(call xt_bad_run,$(XT_BAD)/signoff,$(XT_BAD)/session) > $(XT_BAD)/missing.log 2>&1; then \
	  echo "the margin check passed without sign-off's report"; exit 1; fi
	@grep -E "^FAIL check: no sign-off report" $(XT_BAD)/missing.log
