# SIX-LANE BENCH
# The reset tests on blr_core with LANES = 6. The sign-off bench overrides no parameter of the
# design, so this target builds the bench itself with BLR_TB_LANES6, with Verilator as sign-off
# does, and fails on any bench failure or a run that does not end in BENCH PASS.
BENCH_LANES6_DIR   ?= $(abspath $(BUILD_DIR))/bench_lanes6
BENCH_LANES6_TESTS ?= spi_reset zone_reset_field engine_reset_lum
BENCH_SRAM_MODELS  := $(foreach name,1024x32_c2_bm_bist 256x32_c2_bm_bist core_behavioral_bm_bist, \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(name).v)
BENCH_CORE_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/blr_core.json"))["files"]))')

.PHONY: bench-lanes6
bench-lanes6:
	rm -rf $(BENCH_LANES6_DIR)
	mkdir -p $(BENCH_LANES6_DIR)
	verilator --binary -j 4 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DBLR_TB_LANES6 \
	  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(BENCH_LANES6_DIR)/obj --top-module blr_tb -o bench \
	  $(BENCH_SRAM_MODELS) tb/kit_models.sv $(BENCH_CORE_FILES) tb/blr_tb.sv \
	  > $(BENCH_LANES6_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_LANES6_DIR)/build.log; exit 1; }
	@passed=0; failed=0; \
	for test in $(BENCH_LANES6_TESTS); do \
	  log=$(BENCH_LANES6_DIR)/$$test.log; \
	  $(BENCH_LANES6_DIR)/obj/bench +verilator+seed+1 +test=$$test +period_ns=10 > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
	    passed=$$((passed + 1)); echo "bench-lanes6: $$test passed"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "bench-lanes6: $$test failed: $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log || echo "$$last")"; \
	  fi; \
	done; \
	echo "bench-lanes6: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
