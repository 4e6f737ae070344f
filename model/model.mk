# Protocol models: replay between spine and lanes, and the lane's commit pipeline

MODELS := replay commit
MODEL_BUILD := $(or $(BUILD),build)/model
MODEL_TIME_LIMIT := 300
MODEL_BINARIES := $(addprefix $(MODEL_BUILD)/,$(MODELS))

.PHONY: model

# Every model is run again on each call. A model fails when the checker reports an
# error, exits with a fault, runs past the time limit or never prints its verdict.
model: $(MODEL_BINARIES)
	@status=0; \
	for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  code=$$?; \
	  summary=$$(grep -E '^[[:space:]]*[0-9]+ states,' $$log | tail -1); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$name: pass,$$summary"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, over $(MODEL_TIME_LIMIT) s"; status=1; \
	  else \
	    echo "model $$name: FAIL (exit $$code), see $$log"; \
	    grep -A2 'error trace for' $$log | tail -1; status=1; \
	  fi; \
	done; \
	exit $$status

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --threads 1 --deadlock-detection stuck --output $@ $<

$(MODEL_BINARIES): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
