# Murphi models of the barrier protocol and of one deadline queue

MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := barrier_protocol queue_pipeline

# A model passes when its verifier exits 0, reports no error and prints
# its state count within the time limit. Anything else fails the target.
define model_run_script
name=$$1; log=$(MODEL_DIR)/$$name.log; \
start=$$(date +%s); \
timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $$log 2>&1; \
code=$$?; seconds=$$(( $$(date +%s) - start )); \
states=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$log | tail -n 1 | awk '{print $$1}'); \
if [ $$code -eq 0 ] && grep -q 'No error found' $$log && [ -n "$$states" ]; then \
  printf 'PASS %-18s %10s states %5d s\n' "$$name" "$$states" "$$seconds"; \
elif [ $$code -eq 124 ]; then \
  printf 'FAIL %-18s did not finish in %d s (see %s)\n' "$$name" $(MODEL_TIMEOUT) "$$log"; exit 1; \
else \
  reason=$$(grep -m 1 -E 'Assertion failed|violated|read of undefined|out-of-range|[Dd]eadlock' $$log | sed 's/^[[:space:]]*//'); \
  printf 'FAIL %-18s %s (see %s)\n' "$$name" "$${reason:-exit code $$code}" "$$log"; exit 1; \
fi
endef
export model_run_script

.PHONY: model model-tools

model-tools:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur > /dev/null; } || true
	@command -v rumur > /dev/null || { echo "model: rumur is missing and could not be installed (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler for the generated verifiers"; exit 1; }

$(MODEL_DIR)/%: model/murphi/%.m mk/model.mk | model-tools
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@.c $< > $@.rumur.log 2>&1 || { cat $@.rumur.log; exit 1; }
	cc -O2 -mcx16 -o $@ $@.c -lpthread

model: $(addprefix $(MODEL_DIR)/,$(MODELS))
	@passed=0; failed=0; \
	for name in $(MODELS); do \
	  if bash -c "$$model_run_script" run $$name; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "model: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
