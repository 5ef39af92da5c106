# Continuous integration: the test command of the README

SIGNOFF_CONFIG := signoff/lionfish_dcc.toml
CI_DIR := build/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-unit ci-smoke ci-function ci-sram ci-early

ci-unit:
	$(MAKE) -C tests/unit BUILD=$(CURDIR)/$(CI_DIR)/unit

ci-smoke:
	$(MAKE) -C tests/smoke BUILD=$(CURDIR)/$(CI_DIR)/smoke

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function

ci-sram: $(BUILD)/global_place.odb
	$(MAKE) --no-print-directory sram-checks

ci-early: $(BUILD)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/global_place.odb --out $(CI_DIR)/early

# Fail a synthesis that hangs after 20 minutes (about 1 minute is normal) rather
# than hold the run until CI's own limit
ci-flow ci-early: SYNTH_TIME_LIMIT ?= 1200

# Run every step, even after a failure, and close with one count line
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in ci-unit ci-smoke check-resets ci-function ci-flow ci-sram ci-early; do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); tail -3 $(CI_DIR)/$$step.log; echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); tail -30 $(CI_DIR)/$$step.log; echo "ci: $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
