# Protocol models

MODEL_DIR := build/model
MODEL_SRC := model/murphi
MODEL_THREADS ?= 4
MODELS := rmw_messages rmw_pipeline

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

# Translate each model to C
$(MODEL_DIR)/%.c: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

# Build the verifier
$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run every verifier, failing on a counterexample, a crash or a time-out
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .bin,$(MODELS)))
	@for m in $(MODELS); do \
	  echo "model: checking $$m"; \
	  timeout 300 $(MODEL_DIR)/$$m.bin > $(MODEL_DIR)/$$m.log 2>&1 || { tail -n 60 $(MODEL_DIR)/$$m.log; exit 1; }; \
	  grep -q "No error found" $(MODEL_DIR)/$$m.log || { tail -n 60 $(MODEL_DIR)/$$m.log; exit 1; }; \
	  grep "rules fired in" $(MODEL_DIR)/$$m.log | tail -n 1; \
	done
	@echo "model: all models pass"
