# Murphi models of the dedupe, checked outside CI by make model

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := tile_protocol bank_pipeline

# The bank model runs a clock rule in every state, so it checks progress with its own stall counter.
DEADLOCK_tile_protocol := stuck
DEADLOCK_bank_pipeline := off

# Mutations that each model must catch
MUTANTS_tile_protocol := 1 2 3 6
MUTANTS_bank_pipeline := 1 2 4

.PHONY: model model-mutants
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(foreach m,$(MODELS),$(MODEL_BUILD)/$(m).pass)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m $(MODEL_DIR)/model.mk
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --deadlock-detection $(DEADLOCK_$*) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -v 'states explored' $(MODEL_BUILD)/$*.log | grep 'cover\|states,'
	touch $@

# A mutant passes only when its model reports an error.
model-mutants:
	mkdir -p $(MODEL_BUILD)
	@set -e; \
	for case in $(foreach m,$(MODELS),$(foreach n,$(MUTANTS_$(m)),$(m):$(n):$(DEADLOCK_$(m)))); do \
	  model=$${case%%:*}; deadlock=$${case##*:}; mutant=$${case#*:}; mutant=$${mutant%%:*}; \
	  base=$(MODEL_BUILD)/$$model.mutant$$mutant; \
	  sed "s/^  MUTATION: 0;/  MUTATION: $$mutant;/" $(MODEL_DIR)/$$model.m > $$base.m; \
	  rumur --quiet --deadlock-detection $$deadlock --threads $(MODEL_THREADS) --output $$base.c $$base.m; \
	  cc -O2 -mcx16 -pthread -o $$base.bin $$base.c; \
	  if timeout $(MODEL_TIMEOUT) ./$$base.bin > $$base.log 2>&1; then \
	    echo "$$model mutation $$mutant was not caught"; exit 1; \
	  fi; \
	  grep -q 'error(s) found' $$base.log || { echo "$$model mutation $$mutant did not finish"; exit 1; }; \
	  echo "$$model mutation $$mutant caught: $$(grep -m1 -i 'failed\|^\s*[a-z].*\(overflow\|cycle\|twice\|lost\|offered\)' $$base.log | sed 's/^\s*//')"; \
	done
