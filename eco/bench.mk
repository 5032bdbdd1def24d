# Top testbench on the patched copy

ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_BASE_DIR := $(ECO_DIR)/bench_base

# $(1) folder, $(2) design files
eco_bench_build = mkdir -p $(1) && verilator --binary --timing -j $(TOOL_THREADS) -Wno-fatal --top-module $(ECO_BENCH_TOP) \
	-Mdir $(1)/obj $(CELL_MODELS) $(MODEL_FILES) $(2) $(ECO_BENCH_FILES) > $(1)/build.log 2>&1

# Every run of the bench, as the sign-off run does it
eco-bench: $(ECO_DIR)/sources.done
	@$(call eco_bench_build,$(ECO_BENCH_DIR),$(ECO_RTL_FILES)) \
	  || { tail -n 20 $(ECO_BENCH_DIR)/build.log; echo "eco bench: FAIL (build)"; exit 1; }
	$(call bench_runs,$(ECO_BENCH_DIR)/obj/V$(ECO_BENCH_TOP),$(ECO_BENCH_DIR))

# The ctrl run of the patched bench on release 1.3's RTL, where the new tests must fail
ECO_BENCH_BASE_PATTERNS := "ID: minor revision 03, expected 04" \
  "FAILED_BANK write of 00000005 while bank 3 is marked: status 0, expected 5 (REFUSED)" \
  "FAILED_BANK write of 00000005 while bank 3 is marked: value 0000000b, expected 0"

eco-bench-base: $(ECO_DIR)/sources.done
	@rm -rf $(ECO_BENCH_BASE_DIR) && mkdir -p $(ECO_BENCH_BASE_DIR)
	$(call expect_failures,{ $(call eco_bench_build,$(ECO_BENCH_BASE_DIR),$(RTL_FILES)) \
	  && $(ECO_BENCH_BASE_DIR)/obj/V$(ECO_BENCH_TOP) +test=ctrl +period_ns=$(PERIOD_NS) \
	  && test "$$(grep '^BENCH' $(ECO_BENCH_BASE_DIR)/make.log | tail -n 1)" = "BENCH PASS"; },$(ECO_BENCH_BASE_DIR)/make.log,eco-bench-base,$(ECO_BENCH_BASE_PATTERNS))
