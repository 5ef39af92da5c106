# Murphi models of the coherence messages and the tracker pipeline

MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_BUILD := build/model
MODEL_SOURCES := messages pipeline
MODEL_NAMES := $(MODEL_SOURCES) pipeline_release12

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)
	@echo "model: every model passed"

# Derive the release 1.2 pipeline, without the read retry and its covers
$(MODEL_BUILD)/pipeline_release12.m: model/pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  READ_TRIES: 2;/  READ_TRIES: 1;/' -e '/^-- Retry scenarios/,$$d' $< > $@
	grep -q "^  READ_TRIES: 1;" $@

# Generate and compile each verifier
$(MODEL_SOURCES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --output $@ $<

$(MODEL_BUILD)/pipeline_release12.c: $(MODEL_BUILD)/pipeline_release12.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --output $@ $<

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier): $(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -pthread -o $@ $<

# Run each verifier, showing progress every half million states
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*: checking with $(MODEL_THREADS) threads, limit $(MODEL_TIME_LIMIT) s"
	@(timeout $(MODEL_TIME_LIMIT) $<; echo $$? > $(MODEL_BUILD)/$*.status) 2>&1 \
	  | tee $(MODEL_BUILD)/$*.log \
	  | awk '/states explored/ { if ($$3 >= next_report) { sub(/s,$$/, "", $$7); \
	      print "model $*: " $$3 " states after " $$7 " s"; next_report = $$3 + 500000 } }'
	@status=$$(cat $(MODEL_BUILD)/$*.status); \
	  grep -A4 "^Status:" $(MODEL_BUILD)/$*.log | grep -v "^$$"; \
	  grep "states, .* rules fired" $(MODEL_BUILD)/$*.log; \
	  grep "cover " $(MODEL_BUILD)/$*.log; \
	  if [ "$$status" = 124 ]; then echo "model $*: FAIL, over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ "$$status" != 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    echo "model $*: FAIL, trace in $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	  echo "model $*: PASS"
