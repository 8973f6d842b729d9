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
XTALK_LEVELS := sdm_tile sdm_slice_eco sdm_tile_1250 sdm_slice_1250 sdm_tile_1250_si sdm_slice_1250_si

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

XT_FLOW_sdm_tile_1250_si := sdm_tile_1250_si
XT_DEF_sdm_tile_1250_si := $(TILE_SI)/final.def
XT_DESIGN_sdm_tile_1250_si := sdm_tile
XT_KIND_sdm_tile_1250_si := tile
XT_ENV_ss_sdm_tile_1250_si := LIB_FILES="$(LIB_FILES_ss)"
XT_ENV_ff_sdm_tile_1250_si := LIB_FILES="$(LIB_FILES_ff)"
XT_INPUTS_sdm_tile_1250_si :=

XT_FLOW_sdm_slice_1250_si := sdm_slice_1250_si
XT_DEF_sdm_slice_1250_si := $(SLICE_SI)/final.def
XT_DESIGN_sdm_slice_1250_si := sdm_slice
XT_KIND_sdm_slice_1250_si := top
XT_ENV_ss_sdm_slice_1250_si := SC_LEF="$(SLICE_SI_LEF)" LIB_FILES="$(SLICE_SI_LIB_ss)"
XT_ENV_ff_sdm_slice_1250_si := SC_LEF="$(SLICE_SI_LEF)" LIB_FILES="$(SLICE_SI_LIB_ff)"
XT_INPUTS_sdm_slice_1250_si := $(TILE_SI_LEF) $(TILE_SI_LIB_ss) $(TILE_SI_LIB_ff)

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

# Sign-off's own outputs are never a target here, so that no make rule can touch them. A level
# whose sign-off run is missing fails in the session or the report with the file named.
xt_signoff = $(wildcard build/signoff/$(1)/report.json build/signoff/$(1)/parasitics/SS.spef \
             build/signoff/$(1)/parasitics/FF.spef build/signoff/$(1)/timing/func/SS/sta.tsv \
             build/signoff/$(1)/timing/func/FF/sta.tsv)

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
	@grep -E "^(PASS|FAIL|CORRELATION|MARGIN)" $<
	@! grep -qE "^FAIL|^(CORRELATION|MARGIN) [^:]*: FAIL" $<

# BAD INPUTS
# The margin check must not run on a session that lost an end (an end without a delta), on a
# sign-off report with an unparsed slack line, or without sign-off's report: each must fail with
# its own message. They use the release 2.1 tile's session and sign-off reports.
XT_BAD := $(XTALK)/bad
XT_BAD_LEVEL := sdm_tile_1250_si
xt_bad_run = python3 scripts/crosstalk_margin.py --level bad --kind tile --signoff $(1) --session $(2) \
             --def $(XT_DEF_$(XT_BAD_LEVEL)) --out $(XT_BAD)/margin.rpt
.PHONY: xtalk-bad
xtalk-bad: $(XTALK)/$(XT_BAD_LEVEL)/ends_max.tsv $(XTALK)/$(XT_BAD_LEVEL)/ends_min.tsv scripts/crosstalk_margin.py
	@rm -rf $(XT_BAD) && mkdir -p $(XT_BAD)/session $(XT_BAD)/signoff/timing/func/SS $(XT_BAD)/signoff/timing/func/FF
	@cp $(XTALK)/$(XT_BAD_LEVEL)/ends_*.tsv $(XTALK)/$(XT_BAD_LEVEL)/paths_*.rpt $(XT_BAD)/session/
	@sed -i '2d' $(XT_BAD)/session/ends_max.tsv
	@if $(call xt_bad_run,build/signoff/$(XT_BAD_LEVEL),$(XT_BAD)/session) > $(XT_BAD)/lost_end.log 2>&1; then \
	  echo "the margin check passed a session that lost an end"; exit 1; fi
	@grep -E "^FAIL check: .*without a delta" $(XT_BAD)/lost_end.log
	@cp $(XTALK)/$(XT_BAD_LEVEL)/ends_max.tsv $(XT_BAD)/session/
	@cp build/signoff/$(XT_BAD_LEVEL)/timing/func/FF/sta.tsv $(XT_BAD)/signoff/timing/func/FF/
	@sed '0,/^slack\tmax/s/^\(slack\tmax\t[^\t]*\t[^\t]*\t\)[^\t]*/\1n\/a/' build/signoff/$(XT_BAD_LEVEL)/timing/func/SS/sta.tsv \
	  > $(XT_BAD)/signoff/timing/func/SS/sta.tsv
	@if $(call xt_bad_run,$(XT_BAD)/signoff,$(XT_BAD)/session) > $(XT_BAD)/unparsed.log 2>&1; then \
	  echo "the margin check passed an unparsed slack"; exit 1; fi
	@grep -E "^FAIL check: .*unparsed slack" $(XT_BAD)/unparsed.log
	@rm $(XT_BAD)/signoff/timing/func/SS/sta.tsv
	@if $(call xt_bad_run,$(XT_BAD)/signoff,$(XT_BAD)/session) > $(XT_BAD)/missing.log 2>&1; then \
	  echo "the margin check passed without sign-off's report"; exit 1; fi
	@grep -E "^FAIL check: no sign-off report" $(XT_BAD)/missing.log

# FLAT CROSSTALK MARGIN
# A top and its tile in one layout-tool session a corner (scripts/crosstalk_flat.tcl), both
# netlists with both levels' sign-off parasitics, the tile's at each instance path, timed
# without and with the delay for switching neighbours. scripts/crosstalk_flat.py takes the flat
# margin of every end through each port group of the tile (the boundary classes), and the bound
# from the sum of the two levels' own deltas at the tile pin, from the per-level sessions above.
# A second session on the flow's own parasitics, without the term, must agree with the project's
# flat timing check (scripts/check_flat_timing.tcl), whose logs must exist.
#
# make xtalk-flat-TOP writes build/xtalk/flat_TOP/flat.rpt for TOP in XTALK_PAIRS.
XTALK_PAIRS := sdm_slice_eco sdm_slice_1250 sdm_slice_1250_si
XF_TILE_sdm_slice_eco := sdm_tile
XF_TILE_sdm_slice_1250 := sdm_tile_1250
XF_TILE_sdm_slice_1250_si := sdm_tile_1250_si
# The project's flat timing logs of each top. Release 2.1's check folder is set after this file.
XF_CHECKS_sdm_slice_eco = $(ECO_CHECKS)
XF_CHECKS_sdm_slice_1250 = $(SLICE_1250_CHECKS)
XF_CHECKS_sdm_slice_1250_si = $(or $(SLICE_SI_CHECKS),build/checks_1250_si)

# The tile enters as its netlist, so only the kit's cells and the table macro are read.
xf_libs_ss := $(LIB_FILES_ss) $(DRIVER_LIB_ss) $(MACRO_LIB)
xf_libs_ff := $(LIB_FILES_ff) $(DRIVER_LIB_ff) $(MACRO_LIB)

# $(call xf_session,TOP,SIDE,CORNER,ROLE,LIBCORNER,TOP_SPEF,TILE_SPEF,FOLDER,TERMS,LOG)
define xf_session
@mkdir -p $(8) $(XTALK)/flat_$(1)/logs
@echo "$(8): $(2) at $(3)"; cd $(CURDIR) && DESIGN_NAME=$(XT_DESIGN_$(1)) SDC_FILE=$(CURDIR)/$(SDC_$(XT_FLOW_$(1))) \
  LIB_FILES="$(xf_libs_$(5))" HOOK_DIR=$(SI_HOOK_DIR) XF_BLOCK=$(XT_DESIGN_$(XF_TILE_$(1))) \
  XF_TOP_NETLIST=$(CURDIR)/build/$(1)/final.v XF_BLOCK_NETLIST=$(CURDIR)/build/$(XF_TILE_$(1))/final.v \
  XF_TOP_SPEF=$(CURDIR)/$(6) XF_BLOCK_SPEF=$(CURDIR)/$(7) XF_SIDE=$(2) XF_TERMS="$(9)" XF_OUT=$(CURDIR)/$(8) \
  SIGNOFF_MODE=func SIGNOFF_CORNER=$(3) SIGNOFF_ROLE=$(4) \
  $(call run_layout,scripts/crosstalk_flat.tcl,$(XTALK)/flat_$(1)/logs/$(10)_$(2).log)
endef

xf_netlists = build/$(1)/final.v build/$(XF_TILE_$(1))/final.v
xf_inputs = scripts/crosstalk_flat.tcl $(SI_HOOK_DIR)/crosstalk_term.tcl $(SDC_$(XT_FLOW_$(1)))

.PHONY: $(addprefix xtalk-flat-,$(XTALK_PAIRS)) xtalk-flat-bad
$(XTALK)/flat_%/groups_max.tsv: $$(call xf_netlists,$$*) build/signoff/%/parasitics/SS.spef \
                                build/signoff/$$(XF_TILE_$$*)/parasitics/SS.spef $$(call xf_inputs,$$*)
	$(call xf_session,$*,max,SS,slow,ss,build/signoff/$*/parasitics/SS.spef,build/signoff/$(XF_TILE_$*)/parasitics/SS.spef,$(XTALK)/flat_$*,0 1,session)

$(XTALK)/flat_%/groups_min.tsv: $$(call xf_netlists,$$*) build/signoff/%/parasitics/FF.spef \
                                build/signoff/$$(XF_TILE_$$*)/parasitics/FF.spef $$(call xf_inputs,$$*)
	$(call xf_session,$*,min,FF,fast,ff,build/signoff/$*/parasitics/FF.spef,build/signoff/$(XF_TILE_$*)/parasitics/FF.spef,$(XTALK)/flat_$*,0 1,session)

# The flow writes one extraction for both corners.
$(XTALK)/flat_%/flow/groups_max.tsv: $$(call xf_netlists,$$*) build/%/final.spef build/$$(XF_TILE_$$*)/final.spef \
                                     $$(call xf_inputs,$$*)
	$(call xf_session,$*,max,SS,slow,ss,build/$*/final.spef,build/$(XF_TILE_$*)/final.spef,$(XTALK)/flat_$*/flow,0,flow)

$(XTALK)/flat_%/flow/groups_min.tsv: $$(call xf_netlists,$$*) build/%/final.spef build/$$(XF_TILE_$$*)/final.spef \
                                     $$(call xf_inputs,$$*)
	$(call xf_session,$*,min,FF,fast,ff,build/$*/final.spef,build/$(XF_TILE_$*)/final.spef,$(XTALK)/flat_$*/flow,0,flow)

xf_run = python3 scripts/crosstalk_flat.py --pair $(1) --flat $(2) --top-session $(XTALK)/$(1) \
         --tile-session $(XTALK)/$(XF_TILE_$(1)) --project $(3) --flow-session $(XTALK)/flat_$(1)/flow --out $(4)

# As for each level, the report is kept when a target is missed (exit 1), and a check that
# cannot run (exit 2) leaves none.
$(XTALK)/flat_%/flat.rpt: $(XTALK)/flat_%/groups_max.tsv $(XTALK)/flat_%/groups_min.tsv \
                          $(XTALK)/flat_%/flow/groups_max.tsv $(XTALK)/flat_%/flow/groups_min.tsv \
                          $(XTALK)/%/ends_max.tsv $(XTALK)/%/ends_min.tsv \
                          $(XTALK)/$$(XF_TILE_$$*)/ends_max.tsv $(XTALK)/$$(XF_TILE_$$*)/ends_min.tsv \
                          $$(wildcard $$(XF_CHECKS_$$*)/flat_ss.log $$(XF_CHECKS_$$*)/flat_ff.log) \
                          scripts/crosstalk_flat.py scripts/crosstalk_margin.py
	@echo "$@"; $(call xf_run,$*,$(XTALK)/flat_$*,$(XF_CHECKS_$*),$@.tmp) > $(XTALK)/flat_$*/logs/flat.log 2>&1; \
	  status=$$?; if [ $$status -gt 1 ] || [ ! -s $@.tmp ]; then tail -n 20 $(XTALK)/flat_$*/logs/flat.log; rm -f $@.tmp; exit 1; fi; \
	  mv $@.tmp $@

# The layouts, their views and the patched release 1.1 sources are taken as they are, as the
# level checks take them. scripts/ is copied into those sources, so an edit here would otherwise
# have make copy and patch them again.
xf_kept = $(ECO_SRC)/applied $(foreach level,$(1) $(XF_TILE_$(1)),$(addprefix build/$(level)/,final.v final.def final.spef) \
          $(XT_INPUTS_$(level)))
xf_make = $(MAKE) --no-print-directory -f Makefile $(addprefix -o ,$(call xf_kept,$(1)))

$(addprefix xtalk-flat-,$(XTALK_PAIRS)): xtalk-flat-%:
	+@$(call xf_make,$*) $(XTALK)/flat_$*/flat.rpt
	@grep -E "^(PASS|FAIL|TERM|NOTE)" $(XTALK)/flat_$*/flat.rpt
	@! grep -q "^FAIL" $(XTALK)/flat_$*/flat.rpt

# The flat check must not run on a boundary class without an end, on a session with an unparsed
# slack, or without the project's flat timing log: each must fail with its own message. They use
# release 2.1's sessions.
XF_BAD := $(XTALK)/flat_bad
XF_BAD_TOP := sdm_slice_1250_si
xf_bad_run = $(call xf_run,$(XF_BAD_TOP),$(XF_BAD)/session,$(1),$(XF_BAD)/flat.rpt)
xtalk-flat-bad:
	+@$(call xf_make,$(XF_BAD_TOP)) $(XTALK)/flat_$(XF_BAD_TOP)/flat.rpt
	@rm -rf $(XF_BAD) && mkdir -p $(XF_BAD)/session $(XF_BAD)/checks
	@cp $(XTALK)/flat_$(XF_BAD_TOP)/ends_*.tsv $(XTALK)/flat_$(XF_BAD_TOP)/groups_*.tsv $(XF_BAD)/session/
	@grep -v "^tbl_data" $(XTALK)/flat_$(XF_BAD_TOP)/groups_max.tsv > $(XF_BAD)/session/groups_max.tsv
	@if $(call xf_bad_run,$(XF_CHECKS_$(XF_BAD_TOP))) > $(XF_BAD)/no_class.log 2>&1; then \
	  echo "the flat check passed without a tbl_data class"; exit 1; fi
	@grep -E "^FAIL check: .*no end through tbl_data" $(XF_BAD)/no_class.log
	@sed '2s/\t[^\t]*$$/\tn\/a/' $(XTALK)/flat_$(XF_BAD_TOP)/groups_max.tsv > $(XF_BAD)/session/groups_max.tsv
	@if $(call xf_bad_run,$(XF_CHECKS_$(XF_BAD_TOP))) > $(XF_BAD)/unparsed.log 2>&1; then \
	  echo "the flat check passed an unparsed slack"; exit 1; fi
	@grep -E "^FAIL check: .*unparsed slack" $(XF_BAD)/unparsed.log
	@cp $(XTALK)/flat_$(XF_BAD_TOP)/groups_max.tsv $(XF_BAD)/session/
	@cp $(XF_CHECKS_$(XF_BAD_TOP))/flat_ss.log $(XF_BAD)/checks/
	@if $(call xf_bad_run,$(XF_BAD)/checks) > $(XF_BAD)/missing.log 2>&1; then \
	  echo "the flat check passed without the project's flat timing log at FF"; exit 1; fi
	@grep -E "^FAIL check: no flat timing log" $(XF_BAD)/missing.log
