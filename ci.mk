# Continuous integration: the test command of the README

SIGNOFF_CONFIG := signoff/lionfish_dcc.toml
CI_DIR := build/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-unit ci-smoke ci-function ci-eco1 ci-early

ci-unit:
	$(MAKE) -C tests/unit BUILD=$(CURDIR)/$(CI_DIR)/unit

ci-smoke:
	$(MAKE) -C tests/smoke BUILD=$(CURDIR)/$(CI_DIR)/smoke

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function

# The patched RTL and testbench of ECO 1 (release 1.3)
ci-eco1: eco1-src
	signoff run signoff/$(BLOCK)_eco1.toml -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/eco1

ci-early: $(BUILD)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/global_place.odb --out $(CI_DIR)/early

# Run every step, even after a failure, and close with one count line
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in ci-unit ci-smoke ci-function ci-eco1 ci-flow ci-early; do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); tail -3 $(CI_DIR)/$$step.log; echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); tail -30 $(CI_DIR)/$$step.log; echo "ci: $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
