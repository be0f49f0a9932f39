# Murphi models of the North return protocol and the commit pipeline, and the
# proofs of the equivalent mutants

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
BUILD ?= ../build/model

# Progress is checked by liveness (north) and a drain invariant (commit), so
# the verifier's own deadlock check is off. A run longer than five minutes
# fails.
RUMUR_FLAGS := --deadlock-detection off
TIME_LIMIT := 300

MODELS := north commit

# Switches that must each make their model fail
COUNTEREXAMPLES := \
  north:L1_KEEPS_READS_OVER_RESET \
  north:L1_LATE_COPIES \
  north:DUPLICATE_DROPS_LAST \
  north:DUPLICATE_KEEPS_LANE \
  commit:NO_BYPASS \
  commit:BYPASS_WITHOUT_VALID \
  commit:BYPASS_HELD \
  commit:NO_RECORD_VALID \
  commit:EAST_READ_SAME_EDGE

.PHONY: model counterexamples mutant-proofs rumur clean $(MODELS)
model: $(MODELS)

rumur:
	@command -v $(RUMUR) > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }

$(BUILD)/%.c: %.m | rumur
	@mkdir -p $(@D)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(MODELS): %: $(BUILD)/%
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	echo "$*: $$(grep -h -A2 '^Status' $(BUILD)/$*.log | tail -1 | xargs)" \
	  "$$(grep -h 'states, ' $(BUILD)/$*.log | xargs) (wall $$(( $$(date +%s) - start )) s)"; \
	if [ $$status -eq 124 ]; then echo "$*: longer than $(TIME_LIMIT) s"; fi; \
	exit $$status

# Each switch is set in a copy of its model, which must then report an error.
counterexamples: | rumur
	@mkdir -p $(BUILD)/counterexamples
	@failed=0; \
	for item in $(COUNTEREXAMPLES); do \
	  model=$${item%%:*}; switch=$${item#*:}; \
	  base=$(BUILD)/counterexamples/$${model}_$$switch; \
	  sed -E "s/^( *$$switch: *)false;/\1true;/" $$model.m > $$base.m; \
	  grep -q "^ *$$switch: *true;" $$base.m || { echo "$$switch: not found in $$model.m"; failed=1; continue; }; \
	  $(RUMUR) -q $(RUMUR_FLAGS) --output $$base.c $$base.m && $(CC) $(CFLAGS) -o $$base $$base.c -lpthread || { failed=1; continue; }; \
	  if timeout $(TIME_LIMIT) $$base > $$base.log 2>&1; then \
	    echo "$$model $$switch: no error found"; failed=1; \
	  else \
	    echo "$$model $$switch: $$(grep -h -m1 -E 'Assertion failed|invariant .* failed|liveness property' $$base.log \
	      | sed -E 's/^[[:space:]]*//; s/ [^ ]*\.m:[0-9.-]+://; s/:$$//')"; \
	  fi; \
	done; \
	exit $$failed

# The two mutants that survive sign-off's mutant check, proved equivalent on
# copies of their modules, each beside a bad input that must not pass
mutant-proofs:
	mutants/prove.sh $(BUILD)/mutants

clean:
	rm -rf $(BUILD)
