# Models of the design

MURPHI_DIR ?= $(abspath $(CURDIR)/../build/model/murphi)
RUMUR ?= rumur
MURPHI_CC ?= cc
MURPHI_CFLAGS := -std=c11 -O2 -mcx16
MURPHI_THREADS ?= 4
MURPHI_MODELS := messages bank_pipeline

# Seeded faults of each model, each of which must give a counterexample
messages_FAULTS := 1 2 3 4 5 6 7 8 9
bank_pipeline_FAULTS := 1 2 3 4 5 6 7

.PHONY: murphi murphi-faults
.SECONDARY:

murphi: $(MURPHI_MODELS:%=$(MURPHI_DIR)/%.pass)

$(MURPHI_DIR)/%.c: murphi/%.m
	@mkdir -p $(MURPHI_DIR)
	$(RUMUR) --deadlock-detection stuck --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_DIR)/%.verifier: $(MURPHI_DIR)/%.c
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $@ $< -lpthread

$(MURPHI_DIR)/%.pass: $(MURPHI_DIR)/%.verifier
	@echo "murphi: checking $*"
	@start=$$(date +%s); \
	if ! $< > $(MURPHI_DIR)/$*.log 2>&1; then \
	  grep -v 'states explored\|liveness constraints' $(MURPHI_DIR)/$*.log | grep -v ':Undefined$$' | tail -60; \
	  echo "murphi: $* FAILED, full trace in $(MURPHI_DIR)/$*.log"; \
	  exit 1; \
	fi; \
	grep -q 'No error found' $(MURPHI_DIR)/$*.log || { echo "murphi: $* gave no verdict"; exit 1; }; \
	echo "murphi: $* passed, $$(grep -o '[0-9]* states' $(MURPHI_DIR)/$*.log | tail -1) in $$(( $$(date +%s) - start )) s"
	@touch $@

# Run every seeded fault and require a counterexample from each
murphi-faults:
	@mkdir -p $(MURPHI_DIR)/faults
	@set -e; \
	for model in $(MURPHI_MODELS); do \
	  case $$model in \
	    messages) faults="$(messages_FAULTS)" ;; \
	    bank_pipeline) faults="$(bank_pipeline_FAULTS)" ;; \
	  esac; \
	  for fault in $$faults; do \
	    base=$(MURPHI_DIR)/faults/$${model}_fault$$fault; \
	    sed 's/^  FAULT : 0;/  FAULT : '$$fault';/' murphi/$$model.m > $$base.m; \
	    grep -q "^  FAULT : $$fault;" $$base.m || { echo "murphi: cannot seed fault $$fault in $$model"; exit 1; }; \
	    $(RUMUR) --deadlock-detection stuck --threads $(MURPHI_THREADS) --output $$base.c $$base.m > /dev/null; \
	    $(MURPHI_CC) $(MURPHI_CFLAGS) -o $$base.verifier $$base.c -lpthread; \
	    if $$base.verifier > $$base.log 2>&1; then \
	      echo "murphi: $$model fault $$fault was NOT found"; \
	      exit 1; \
	    fi; \
	    finding=$$(grep -A2 'error trace for the error' $$base.log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	    if [ -z "$$finding" ]; then \
	      finding=$$(grep -m1 'liveness property' $$base.log | sed 's/^[[:space:]]*//'); \
	    fi; \
	    [ -n "$$finding" ] || { echo "murphi: $$model fault $$fault stopped without a counterexample"; exit 1; }; \
	    echo "murphi: $$model fault $$fault found: $$finding"; \
	  done; \
	done
