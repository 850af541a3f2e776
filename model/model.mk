# Protocol models

MODEL_DIR ?= build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_NAMES := queue_chain bank_pipeline

.PHONY: model

# install the checker where it is missing
$(MODEL_DIR)/rumur.version:
	@mkdir -p $(@D)
	@command -v rumur > /dev/null || apt-get install -y rumur
	rumur --version > $@

# generate and compile each verifier
$(MODEL_DIR)/%.c: model/%.m $(MODEL_DIR)/rumur.version
	@echo "model: generating the verifier of $*"
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	@echo "model: compiling $*"
	cc -O2 -mcx16 -o $@ $< -lpthread

# run every model, each within its time limit
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name"; \
	  if timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name.verifier > $(MODEL_DIR)/$$name.log 2>&1 \
	     && grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name passed, $$(grep 'states,' $(MODEL_DIR)/$$name.log)"; \
	  else \
	    tail -n 60 $(MODEL_DIR)/$$name.log; \
	    echo "model: $$name FAILED (log in $(MODEL_DIR)/$$name.log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
