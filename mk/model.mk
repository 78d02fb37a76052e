# murphi models of the ordering rules, run outside CI
MODEL_SOURCE_DIR ?= model/murphi
MODEL_BUILD_DIR ?= build/model
MODELS ?= oldline durability mode
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

.PHONY: model
model:
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD_DIR)
	@failed=""; \
	for name in $(MODELS); do \
	  source=$(MODEL_SOURCE_DIR)/$$name.m; \
	  verifier=$(MODEL_BUILD_DIR)/$$name; \
	  log=$(MODEL_BUILD_DIR)/$$name.log; \
	  echo "model $$name"; \
	  if ! rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $$verifier.c $$source; then \
	    failed="$$failed $$name"; continue; \
	  fi; \
	  if ! cc -O2 -mcx16 -o $$verifier $$verifier.c -lpthread; then \
	    failed="$$failed $$name"; continue; \
	  fi; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $$verifier > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then \
	    echo "  timed out after $(MODEL_TIMEOUT) s"; failed="$$failed $$name"; \
	  elif [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    { sed -n '/error trace for the error/{n;n;p;}' $$log; grep -E "violated|not hit" $$log; } | head -3 | sed "s/^[[:space:]]*/  /" || true; \
	    echo "  failed, see $$log"; failed="$$failed $$name"; \
	  else \
	    echo "  $$(grep -E '[0-9]+ states,' $$log | sed 's/^[[:space:]]*//') ($$seconds s wall)"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "model: failed:$$failed" >&2; exit 1; fi; \
	echo "model: every model passed"
