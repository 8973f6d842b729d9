# EXHAUSTIVE QUANTIZER RUN
# The testbench's quantizer run drives every x at every gain through all eight quantizers and
# checks each sample's LLRs against the reference model, on the RTL and on the routed top's
# netlist with the routed tiles. Sign-off's equivalence leaves the bin registers of stage 2 to
# random simulation, and this run covers their whole input space. It is too long for the
# sign-off bench, so it runs here, outside sign-off.
BENCH_DIR ?= build/bench

# 256 values of x at 256 gains on 8 quantizers
QUANTIZER_PAIRS := 524288

quantizer_rtl_sources = $(SLICE_RTL) models/ICGx1_ASAP7_75t_L.v models/fakeregfile_128x64.sv $(1) $(SLICE_TESTBENCH)
quantizer_netlist_sources = $(CHECK_MODELS) $(TILE_NETLIST) $(SLICE_BENCH_NETLIST) $(1) $(SLICE_TESTBENCH)

# $(call run_quantizer,SOURCES,LOG): the run and its time in seconds, whatever its verdict.
run_quantizer = start=$$(date +%s); $(check_sim) --top sdm_tb $(1) +test=quantizer > $(2) 2>&1; \
  echo "run time $$(( $$(date +%s) - start )) s" >> $(2)

# $(call quantizer_verdict,LOG,NAME): a PASS line, or the first failures, a FAIL line and exit 1.
# A log without BENCH PASS or without the full count, a crash or a time-out among them, fails.
quantizer_verdict = if grep -qx "BENCH PASS" $(1) && ! grep -q "BENCH FAIL" $(1) && \
  grep -q "^QUANTIZER $(QUANTIZER_PAIRS) of $(QUANTIZER_PAIRS) " $(1); then \
  echo "QUANTIZER PASS ($(2)): $$(grep '^QUANTIZER' $(1)), $$(grep '^run time' $(1))"; \
  else grep -E "^BENCH FAIL" $(1) | head -n 3; echo "QUANTIZER FAIL ($(2)): see $(1)"; exit 1; fi

.PHONY: quantizer-exhaustive-rtl quantizer-exhaustive-netlist quantizer-exhaustive-rtl-bad \
        quantizer-exhaustive-netlist-bad

quantizer-exhaustive-rtl: $(BENCH_DIR)/quantizer_rtl.log
quantizer-exhaustive-netlist: $(BENCH_DIR)/quantizer_netlist.log

$(BENCH_DIR)/quantizer_rtl.log: $(SLICE_RTL) models/ICGx1_ASAP7_75t_L.v models/fakeregfile_128x64.sv \
                                $(REFERENCE_MODEL) $(SLICE_TESTBENCH)
	@mkdir -p $(@D)
	@echo "$@"; $(call run_quantizer,$(call quantizer_rtl_sources,$(REFERENCE_MODEL)),$@.tmp)
	@$(call quantizer_verdict,$@.tmp,rtl)
	@mv $@.tmp $@

$(BENCH_DIR)/quantizer_netlist.log: $(CHECK_MODELS) $(SLICE_BENCH_NETLIST) $(TILE_NETLIST) $(REFERENCE_MODEL) \
                                    $(SLICE_TESTBENCH)
	@mkdir -p $(@D)
	@echo "$@"; $(call run_quantizer,$(call quantizer_netlist_sources,$(REFERENCE_MODEL)),$@.tmp)
	@$(call quantizer_verdict,$@.tmp,netlist)
	@mv $@.tmp $@

# A model with one bin edge moved by one step must fail on a mismatch of the LLRs.
# $(call expect_quantizer_failure,LOG,NAME)
define expect_quantizer_failure
@if ( $(call quantizer_verdict,$(1),$(2)) ) > $(1).verdict; then \
  echo "the quantizer run passed a model with a moved bin edge ($(1))"; exit 1; fi
@grep -m 1 "^BENCH FAIL cycle .*out_llr" $(1) || { echo "$(1) failed without a mismatch of the LLRs"; exit 1; }
@tail -n 1 $(1).verdict
endef

$(BENCH_DIR)/moved_bin_edge.sv: $(REFERENCE_MODEL) tests/cases/moved_bin_edge.tcl
	@mkdir -p $(@D)
	@tclsh tests/cases/moved_bin_edge.tcl $< $@

quantizer-exhaustive-rtl-bad: $(BENCH_DIR)/moved_bin_edge.sv $(SLICE_RTL) $(SLICE_TESTBENCH)
	@$(call run_quantizer,$(call quantizer_rtl_sources,$<),$(BENCH_DIR)/quantizer_rtl_bad.log)
	$(call expect_quantizer_failure,$(BENCH_DIR)/quantizer_rtl_bad.log,rtl with a moved bin edge)

quantizer-exhaustive-netlist-bad: $(BENCH_DIR)/moved_bin_edge.sv $(CHECK_MODELS) $(SLICE_BENCH_NETLIST) $(TILE_NETLIST) \
                                  $(SLICE_TESTBENCH)
	@$(call run_quantizer,$(call quantizer_netlist_sources,$<),$(BENCH_DIR)/quantizer_netlist_bad.log)
	$(call expect_quantizer_failure,$(BENCH_DIR)/quantizer_netlist_bad.log,netlist with a moved bin edge)

# TILE BENCH
# The tile alone, with its result port in view: random points and tables, and a tie at the
# least distance between every two slots. The slice bench cannot see which of two tied points
# wins, because the LLRs are the same for either, so the tie-break rule is checked here.
TILE_BENCH_TESTS := random ties
tile_bench_sources = $(RTL_sdm_tile) models/ICGx1_ASAP7_75t_L.v $(1) tb/sdm_tile_tb.sv

# $(call tile_bench_verdict,LOG): the run's summary, or its first failures and exit 1.
tile_bench_verdict = if grep -qx "BENCH PASS" $(1) && ! grep -q "BENCH FAIL" $(1); then \
  echo "TILE BENCH PASS: $$(grep -E '^[a-z]+: [0-9]+ cycles' $(1))"; \
  else grep -E "^BENCH FAIL" $(1) | head -n 3; echo "TILE BENCH FAIL: see $(1)"; exit 1; fi

.PHONY: tile-bench tile-bench-bad
tile-bench: $(foreach test,$(TILE_BENCH_TESTS),$(BENCH_DIR)/tile_$(test).log)

$(BENCH_DIR)/tile_%.log: $(RTL_sdm_tile) models/ICGx1_ASAP7_75t_L.v tb/sdm_model_pkg.sv tb/sdm_tile_tb.sv
	@mkdir -p $(@D)
	@echo "$@"; $(check_sim) --top sdm_tile_tb $(call tile_bench_sources,tb/sdm_model_pkg.sv) +test=$* > $@.tmp 2>&1; true
	@$(call tile_bench_verdict,$@.tmp)
	@mv $@.tmp $@

# A model that gives ties to the higher label must fail the tie run on the tile's results.
$(BENCH_DIR)/higher_label_wins.sv: tb/sdm_model_pkg.sv tests/cases/higher_label_wins.tcl
	@mkdir -p $(@D)
	@tclsh tests/cases/higher_label_wins.tcl $< $@

tile-bench-bad: $(BENCH_DIR)/higher_label_wins.sv $(RTL_sdm_tile) tb/sdm_tile_tb.sv
	@$(check_sim) --top sdm_tile_tb $(call tile_bench_sources,$<) +test=ties > $(BENCH_DIR)/tile_ties_bad.log 2>&1; true
	@if ( $(call tile_bench_verdict,$(BENCH_DIR)/tile_ties_bad.log) ) > $(BENCH_DIR)/tile_ties_bad.verdict; then \
	  echo "the tile bench passed a model that gives ties to the higher label"; exit 1; fi
	@grep -m 1 "^BENCH FAIL cycle .*res_data" $(BENCH_DIR)/tile_ties_bad.log || \
	  { echo "$(BENCH_DIR)/tile_ties_bad.log failed without a wrong result"; exit 1; }
	@tail -n 1 $(BENCH_DIR)/tile_ties_bad.verdict
