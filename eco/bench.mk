# RELEASE 1.1 BENCH
# The patched testbench in four states, on the patched RTL and on release 1.0's RTL. Release 1.0
# holds out_llr while out_valid is low, so the bench must fail there on a zero check of out_llr.
ECO_BENCH_DIR ?= build/eco/bench
ECO_BENCH_TESTS := workload page_swap axi_reset core_reset point_write registers directed sweep random
ECO_BENCH_BAD_TEST ?= core_reset

# $(call eco_bench_sources,RTL,MODELS)
eco_bench_sources = $(1) $(2)/ICGx1_ASAP7_75t_L.v $(2)/fakeregfile_128x64.sv $(ECO_SRC)/tb/sdm_model_pkg.sv \
                    $(ECO_SRC)/tb/sdm_tb.sv

# $(call run_eco_bench,SOURCES,TEST,LOG): the run and its time in seconds, whatever its verdict.
run_eco_bench = start=$$(date +%s); $(check_sim) --top sdm_tb $(1) +test=$(2) > $(3) 2>&1; \
  echo "run time $$(( $$(date +%s) - start )) s" >> $(3)

# $(call eco_bench_verdict,LOG): the run's summary, or its first failures and exit 1.
eco_bench_verdict = if grep -qx "BENCH PASS" $(1) && ! grep -q "BENCH FAIL" $(1); then \
  echo "ECO BENCH PASS: $$(grep -E '^[a-z_]+: [0-9]+ cycles, ' $(1)), $$(grep '^run time' $(1))"; \
  else grep -E "^BENCH FAIL" $(1) | head -n 3; echo "ECO BENCH FAIL: see $(1)"; exit 1; fi

.PHONY: eco-bench eco-bench-bad
eco-bench: $(foreach test,$(ECO_BENCH_TESTS),$(ECO_BENCH_DIR)/rtl_$(test).log)

$(ECO_BENCH_DIR)/rtl_%.log: $(ECO_SRC)/applied
	@mkdir -p $(@D)
	@echo "$@"; $(call run_eco_bench,$(call eco_bench_sources,$(addprefix $(ECO_SRC)/,$(SLICE_RTL)),$(ECO_SRC)/models),$*,$@.tmp)
	@$(call eco_bench_verdict,$@.tmp)
	@mv $@.tmp $@

eco-bench-bad: $(ECO_SRC)/applied $(SLICE_RTL)
	@mkdir -p $(ECO_BENCH_DIR)
	@$(call run_eco_bench,$(call eco_bench_sources,$(SLICE_RTL),models),$(ECO_BENCH_BAD_TEST),$(ECO_BENCH_DIR)/release_1_0.log)
	@if ( $(call eco_bench_verdict,$(ECO_BENCH_DIR)/release_1_0.log) ) > $(ECO_BENCH_DIR)/release_1_0.verdict; then \
	  echo "the patched bench passed release 1.0's RTL ($(ECO_BENCH_DIR)/release_1_0.log)"; exit 1; fi
	@grep -m 1 "^BENCH FAIL cycle [0-9]*: out_llr is .* while out_valid is low" $(ECO_BENCH_DIR)/release_1_0.log || \
	  { echo "$(ECO_BENCH_DIR)/release_1_0.log failed without a nonzero out_llr while out_valid is low"; exit 1; }
	@tail -n 1 $(ECO_BENCH_DIR)/release_1_0.verdict
	@grep "^run time" $(ECO_BENCH_DIR)/release_1_0.log
