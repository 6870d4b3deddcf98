# Testbench runs outside the sign-off list

BENCH := $(BUILD)/bench
BENCH_THREADS := 3
BENCH_MODELS := tests/models/sg13g2_slgcp_1.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
BENCH_FILES := $(BENCH_MODELS) $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") tb/tb_pda.sv

# Runs too long for the sign-off list: a deferred matrix used by the next map at N = 2, malformed frames
# with a held pixel that begins a second map, the detector schedule after faults, and sums above 2^23 at N = 16
BENCH_LONG := config:5 frames:6 schedule:7
BENCH_FULL := full_n16:8

.PHONY: bench-build bench-long bench-full

bench-build: $(BENCH)/tb_pda

$(BENCH)/tb_pda: $(BENCH_FILES)
	@mkdir -p $(BENCH)
	@echo "bench: building the testbench"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module tb_pda \
		-j $(BENCH_THREADS) --Mdir $(BENCH)/obj -o ../tb_pda $(BENCH_FILES) >$(BENCH)/build.log 2>&1 || \
		{ grep -m 20 "%Error" $(BENCH)/build.log; exit 1; }

# Run each named test and fail unless its last line is BENCH PASS
# $(1) list of test:seed
define bench_runs
	@passed=0; failed=0; \
	for run in $(1); do \
		test=$${run%%:*}; seed=$${run##*:}; log=$(BENCH)/$$test.log; \
		echo "bench: $$test (seed $$seed)"; \
		start=$$(date +%s); \
		$(BENCH)/tb_pda +test=$$test +seed=$$seed +period_ns=11.43 >$$log 2>&1; \
		if [ "$$(grep -v "^- " $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			passed=$$((passed + 1)); echo "bench: $$test passed in $$(( $$(date +%s) - start )) s"; \
		else \
			failed=$$((failed + 1)); grep -m 5 "BENCH FAIL\|Error" $$log; echo "bench: $$test FAILED, log $$log"; \
		fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

bench-long: $(BENCH)/tb_pda
	$(call bench_runs,$(BENCH_LONG))

bench-full: $(BENCH)/tb_pda
	$(call bench_runs,$(BENCH_FULL))
