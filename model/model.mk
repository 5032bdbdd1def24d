# Protocol models

MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODELS := stripe acc_pipe

.PHONY: model $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

$(MODEL_DIR):
	mkdir -p $@

# generate and compile each verifier
$(MODEL_DIR)/%.c: model/%.m | $(MODEL_DIR)
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

.SECONDARY: $(MODELS:%=$(MODEL_DIR)/%.c)

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier against the time limit. A time-out, a crash or a missing
# summary line fails as surely as a counterexample does.
$(MODELS:%=model-%): model-%: $(MODEL_DIR)/%.verifier
	@echo "model $*: checking"
	@timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, over $(MODEL_SECONDS) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -v "states explored in" $(MODEL_DIR)/$*.log | tail -60; \
	  echo "model $*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS, $$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*//')"
