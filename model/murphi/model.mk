model_names := gather_protocol stall_pipeline
model_build := build/model
model_verifiers := $(addprefix $(model_build)/,$(model_names))

# keep the including makefile's default goal
model_default_goal := $(.DEFAULT_GOAL)

.PHONY: model
model: $(model_verifiers)
	@set -e; \
	for verifier in $(model_verifiers); do \
	  echo "model $$(basename $$verifier)"; \
	  if ! timeout 300 $$verifier > $$verifier.log 2>&1; then \
	    grep -A 2 "error trace" $$verifier.log || tail -n 20 $$verifier.log; \
	    echo "model $$(basename $$verifier) failed or ran past 300 s, trace in $$verifier.log"; \
	    exit 1; \
	  fi; \
	  if ! grep -q "No error found" $$verifier.log; then \
	    echo "model $$(basename $$verifier) gave no result"; \
	    exit 1; \
	  fi; \
	  grep "states," $$verifier.log; \
	done

$(model_build)/%.c: model/murphi/%.m
	mkdir -p $(model_build)
	rumur --threads 4 --colour off --deadlock-detection stuttering --output $@ $<

$(model_build)/%: $(model_build)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

.SECONDARY: $(addsuffix .c,$(model_verifiers))

.DEFAULT_GOAL := $(model_default_goal)
