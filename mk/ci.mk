# Continuous integration

CI_DIR := $(BUILD)/ci
CI_SIGNOFF_THREADS := 9
# The stitched placement is the flow's last stage in CI
CI_DEF := $(LAYOUT)/stitch.def

# Steps, each a make target of its own
CI_STEPS := ci-model ci-flow ci-lec ci-early check-floorplan check-floorplan-fails \
	check-scan check-scan-fails check-slices check-slices-fails check-x check-x-fails check-tm2-fails bench-long \
	lanes4-guard-fails lanes4-floorplan-fails r15-ci-flow r15-lec r15-early r15l-ci-flow r15l-lec r15l-early

.PHONY: ci ci-model ci-lec ci-early ci-signoff

# Run every step, then the sign-off's function checks, and report the count
# The patched copies are made first, because the steps and the background checks both read them.
ci:
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory eco-src lanes4-src r15-src r15l-src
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

# Model tests of release 1.0, of the patched copy of release 1.1 and of release 1.5's two copies
ci-model: eco-src r15-src r15l-src
	python3 -m pytest -q -p no:cacheprovider model
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model
	cd $(R15_SRC) && python3 -m pytest -q -p no:cacheprovider model
	cd $(R15L_SRC) && python3 -m pytest -q -p no:cacheprovider model

# Lock, design, testbench and coverage of release 1.0 and of release 1.5's two copies, with mutants for the two-lane
# copy, and lock, design and testbench of the 100 MHz grade, by the sign-off command
# The two-lane copy holds release 1.1's RTL with release 1.4.1's change and the slave's mends, so its mutants cover
# release 1.1's too, and the grade runs release 1.1's RTL at its own clock. The four run side by side, the mutants
# on most of the threads.
CI_CONFIGURATIONS := pda:lock,design,bench,coverage:2 pda_15:lock,design,bench,coverage,mutants:$(CI_SIGNOFF_THREADS) \
	pda_lanes4_15:lock,design,bench,coverage:2 pda_100:lock,design,bench:1

ci-signoff: eco-src lanes4-src r15-src r15l-src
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
