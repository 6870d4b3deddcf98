# Continuous integration

CI_DIR := $(BUILD)/ci
CI_SIGNOFF_THREADS := 9
# The stitched placement is the flow's last stage in CI
CI_DEF := $(LAYOUT)/stitch.def

# Steps, each a make target of its own
CI_STEPS := ci-model ci-flow ci-lec ci-early check-floorplan check-floorplan-fails \
	check-scan check-scan-fails check-slices check-slices-fails check-x check-x-fails check-tm2-fails bench-long \
	lanes4-guard-fails lanes4-ci-flow lanes4-lec lanes4-early lanes4-floorplan-fails spares-ci-flow spares-lec spares-early

.PHONY: ci ci-model ci-lec ci-early ci-signoff

# Run every step, then the sign-off's function checks, and report the count
# The patched copies of release 1.1 and of the four-lane derivative are made first, because the steps and the
# background checks both read them.
ci:
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory eco-src lanes4-src eco2-src
	@echo "ci: sign-off function checks started in the background, log $(CI_DIR)/signoff.log"
	@( $(MAKE) --no-print-directory ci-signoff >$(CI_DIR)/signoff.log 2>&1; echo $$? >$(CI_DIR)/signoff.status ) & \
	passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		if $(MAKE) --no-print-directory $$step SCAN_DEF=$(CI_DEF) SLICE_DEF=$(CI_DEF); then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); missed="$$missed $$step"; echo "ci: $$step FAILED"; \
		fi; \
	done; \
	echo "ci: waiting for the sign-off function checks"; \
	wait; \
	grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF|fail |note: survivor" $(CI_DIR)/signoff.log; \
	if [ "$$(cat $(CI_DIR)/signoff.status)" = 0 ]; then \
		passed=$$((passed + 1)); \
	else \
		failed=$$((failed + 1)); missed="$$missed ci-signoff"; \
	fi; \
	[ -z "$$missed" ] || echo "ci: failed:$$missed"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Model tests of release 1.0, of the patched copy of release 1.1 and of the doubly patched copy of release 1.4.1
ci-model: eco-src eco2-src
	python3 -m pytest -q -p no:cacheprovider model
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model
	cd $(ECO2_SRC) && python3 -m pytest -q -p no:cacheprovider model

# Lock, design, testbench and coverage of release 1.0 and of the patched RTL of release 1.1, the same with mutants
# for the doubly patched RTL of release 1.4.1, and lock, design and testbench of the 100 MHz grade and of the four-lane
# derivative, by the sign-off command
# The doubly patched RTL holds release 1.1's with the change in the tracker and the slave, so its mutants cover
# release 1.1's too, the grade runs release 1.1's RTL at its own clock, and the derivative at four lanes. The five
# run side by side, the mutants on most of the threads.
CI_CONFIGURATIONS := pda:lock,design,bench,coverage:2 pda_eco1:lock,design,bench,coverage:2 \
	pda_eco2:lock,design,bench,coverage,mutants:$(CI_SIGNOFF_THREADS) pda_100:lock,design,bench:1 pda_lanes4:lock,design,bench:1

ci-signoff: eco-src lanes4-src eco2-src
	@for entry in $(CI_CONFIGURATIONS); do \
		name=$${entry%%:*}; rest=$${entry#*:}; checks=$${rest%%:*}; threads=$${rest##*:}; \
		( env -u SCAN_EN_FREE signoff run signoff/$$name.toml --only $$checks -j $$threads --out $(CI_DIR)/signoff-$$name \
			>$(CI_DIR)/signoff-$$name.log 2>&1; echo $$? >$(CI_DIR)/signoff-$$name.status ) & \
	done; \
	wait
	@status=0; \
	for entry in $(CI_CONFIGURATIONS); do \
		name=$${entry%%:*}; cat $(CI_DIR)/signoff-$$name.log; \
		[ "$$(cat $(CI_DIR)/signoff-$$name.status)" = 0 ] || status=1; \
	done; \
	exit $$status

# Equivalence of the stitched placement's netlist with the RTL
ci-lec: $(CI_DEF)
	@mkdir -p $(CI_DIR)/placed
	$(call run_check,scan,$(CI_DIR)/placed/trace.log,$(call scan_trace,$(CI_DEF),$(CI_DIR)/placed))
	$(MAKE) --no-print-directory lec NETLIST=$(CI_DIR)/placed/netlist.v

# Constraints and taps of the placed design, by the sign-off command
EARLY_CONFIG ?= signoff/pda.toml

ci-early: $(CI_DEF)
	env -u SCAN_EN_FREE signoff run $(EARLY_CONFIG) --early $(CI_DEF) --out $(CI_DIR)/early
