# Murphi models of the bank pipeline and the egress link, checked with rumur

MODEL_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
MODEL_ROOT := $(abspath $(dir $(MODEL_MAKEFILE))..)
MODEL_OUT := $(MODEL_ROOT)/build/model
MODEL_TIMEOUT := 300
MODEL_CC := gcc -O2 -mcx16

# Safety properties are checked at the sizes in the model files, without the
# liveness properties. Those are checked at a reduced size, because rumur
# proves them on one thread after the search.
MODEL_NO_LIVENESS := /^liveness /,/;$$/d

bank_pipeline_SOURCE := bank_pipeline
bank_pipeline_EDIT := $(MODEL_NO_LIVENESS)

# two drain runs: one with room for a claim stall, one with room for a loss
bank_pipeline_drain_SOURCE := bank_pipeline
bank_pipeline_drain_EDIT := s/^  UPDATES: 4;/  UPDATES: 3;/; s/^  MASKS: 16;/  MASKS: 8;/; s/^  FIFO_DEPTH: 2;/  FIFO_DEPTH: 3;/; s/^  UPSETS: 2;/  UPSETS: 1;/; /^cover "row lost"/,/;$$/d

bank_pipeline_drain_loss_SOURCE := bank_pipeline
bank_pipeline_drain_loss_EDIT := s/^  UPDATES: 4;/  UPDATES: 2;/; s/^  MASKS: 16;/  MASKS: 4;/; /^cover "update waits for an eviction claim"/,/;$$/d

# three upsets at a smaller size, for upsets that strike during a recovery
bank_pipeline_upsets_SOURCE := bank_pipeline
bank_pipeline_upsets_EDIT := s/^  UPDATES: 4;/  UPDATES: 2;/; s/^  MASKS: 16;/  MASKS: 4;/; s/^  UPSETS: 2;/  UPSETS: 3;/; $(MODEL_NO_LIVENESS); /^cover "update waits for an eviction claim"/,/;$$/d

egress_link_SOURCE := egress_link
egress_link_EDIT := $(MODEL_NO_LIVENESS)

# two drain runs with one link reset: three rows without a core reset, and two
# rows with one
egress_link_drain_SOURCE := egress_link
egress_link_drain_EDIT := s/^  LINK_RESETS: 2;/  LINK_RESETS: 1;/; s/^  CORE_RESETS: 1;/  CORE_RESETS: 0;/; /^cover "rows discarded by a core reset"/,/;$$/d; /^cover "credits returned during a core reset"/,/;$$/d

egress_link_drain_core_SOURCE := egress_link
egress_link_drain_core_EDIT := s/^  ROWS: 3;/  ROWS: 2;/; s/^  LINK_RESETS: 2;/  LINK_RESETS: 1;/; /^cover "arbiter waits for a free staging entry"/,/;$$/d

# Deliberately wrong rules, each of which must fail
bank_wrong_forward_SOURCE := bank_pipeline
bank_wrong_forward_EDIT := $(MODEL_NO_LIVENESS); s/^      oldsum := p\[W\]\.newsum;/      oldsum := p[A3].newsum;/; s/^      oldmask := p\[W\]\.newmask;/      oldmask := p[A3].newmask;/

egress_wrong_credit_SOURCE := egress_link
egress_wrong_credit_EDIT := $(MODEL_NO_LIVENESS); s/^  if link_reset then$$/  if link_reset | core_reset then/

MODEL_CHECKS := bank_pipeline bank_pipeline_drain bank_pipeline_drain_loss bank_pipeline_upsets \
  egress_link egress_link_drain egress_link_drain_core
MODEL_MUTANTS := bank_wrong_forward egress_wrong_credit

.PHONY: model model-mutants model-tools $(addprefix model-,$(MODEL_CHECKS) $(MODEL_MUTANTS))

# The runs share the thread budget, so they go one at a time.
model: model-tools
	@$(MAKE) --no-print-directory -j1 -f $(MODEL_MAKEFILE) $(addprefix model-,$(MODEL_CHECKS))
	@echo "model: $(words $(MODEL_CHECKS)) passed, 0 failed"

model-mutants: model-tools
	@$(MAKE) --no-print-directory -j1 -f $(MODEL_MAKEFILE) $(addprefix model-,$(MODEL_MUTANTS))
	@echo "model-mutants: $(words $(MODEL_MUTANTS)) passed, 0 failed"

model-tools:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur > /dev/null || { echo "model: rumur is missing"; exit 1; }
	@command -v gcc > /dev/null || { echo "model: gcc is missing"; exit 1; }

# Each run: edit a copy of the model, generate and compile the verifier, run
# it under the time limit. A check passes on "No error found"; a wrong rule
# passes when the verifier reports an error.
$(addprefix model-,$(MODEL_CHECKS) $(MODEL_MUTANTS)): model-%: | model-tools
	@mkdir -p $(MODEL_OUT)
	@sed -e '$($*_EDIT)' $(MODEL_ROOT)/model/$($*_SOURCE).m > $(MODEL_OUT)/$*.m
	@if cmp -s $(MODEL_ROOT)/model/$($*_SOURCE).m $(MODEL_OUT)/$*.m; then \
	  echo "$*: the edit changed nothing"; exit 1; fi
	@rumur --quiet --threads $(if $(filter $*,$(MODEL_MUTANTS)),1,4) \
	  --deadlock-detection stuck --pack-state off \
	  --output $(MODEL_OUT)/$*.c $(MODEL_OUT)/$*.m
	@$(MODEL_CC) -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_OUT)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, ran past $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ "$(filter $*,$(MODEL_MUTANTS))" = "" ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$*.log; then \
	    echo "$*: pass in $$seconds s, $$states"; \
	  else \
	    echo "$*: FAIL (exit $$status), see $(MODEL_OUT)/$*.log"; \
	    grep -E 'failed|read of undefined|not hit|deadlock|liveness' $(MODEL_OUT)/$*.log | head -n 5; \
	    exit 1; \
	  fi; \
	else \
	  if [ $$status -eq 1 ] && grep -q 'error trace' $(MODEL_OUT)/$*.log; then \
	    echo "$*: fails as it must in $$seconds s:"; \
	    grep -E -A 2 'error trace for' $(MODEL_OUT)/$*.log | tail -n 1; \
	  else \
	    echo "$*: FAIL, the wrong rule was not caught (exit $$status)"; exit 1; \
	  fi; \
	fi
