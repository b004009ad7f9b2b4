# Murphi models of the tracker and link protocol, included from the top Makefile
#
# make model         checks both models; fails on an error, a missed cover or the time budget
# make model-faults  checks that every seeded fault is caught with its own message

MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_MODELS := twe_ops twe_pipe
MURPHI_THREADS := 4
MURPHI_BUDGET := 300
RUMUR := rumur
MURPHI_CC := gcc
MURPHI_CFLAGS := -std=c11 -O2 -mcx16

# Stuck states are deadlocks. Auxiliary state is left unpacked, which
# halves the run time of these small models.
RUMUR_FLAGS := --threads $(MURPHI_THREADS) --deadlock-detection stuck --pack-state off

.PHONY: model model-faults

$(MURPHI_BUILD):
	mkdir -p $@

# rumur comes from Debian's packages
.PHONY: rumur-installed
rumur-installed:
	command -v $(RUMUR) > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)

$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m | $(MURPHI_BUILD) rumur-installed
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $@ $< -lpthread

# A run passes only if the verifier exits 0, says "No error found" and ends
# within the budget. The summary line gives the states and the time.
model: $(addprefix $(MURPHI_BUILD)/,$(addsuffix .verifier,$(MURPHI_MODELS)))
	@status=0; \
	for name in $(MURPHI_MODELS); do \
	  log=$(MURPHI_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MURPHI_BUDGET) $(MURPHI_BUILD)/$$name.verifier > $$log 2>&1 < /dev/null; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $$log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 124 ]; then \
	    echo "MODEL $$name FAIL: past the $(MURPHI_BUDGET) s budget"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "MODEL $$name FAIL (exit $$code): $$(grep -A2 'error trace for' $$log | tail -1 | sed 's/^[[:space:]]*//')"; \
	    grep 'not hit' $$log; status=1; \
	  else \
	    echo "MODEL $$name PASS: $$states ($$seconds s wall)"; \
	  fi; \
	done; \
	exit $$status

# Each line of faults.txt names a model, a fault number and the error that
# the seeded fault must raise.
model-faults: | $(MURPHI_BUILD)
	@status=0; \
	while read name fault expect; do \
	  base=$(MURPHI_BUILD)/$${name}_fault$$fault; \
	  sed 's/^  FAULT : 0;/  FAULT : '$$fault';/' $(MURPHI_DIR)/$$name.m > $$base.m; \
	  if ! grep -q "^  FAULT : $$fault;" $$base.m; then \
	    echo "FAULT $$name $$fault FAIL: no FAULT constant"; status=1; continue; \
	  fi; \
	  if ! { $(RUMUR) $(RUMUR_FLAGS) --output $$base.c $$base.m \
	         && $(MURPHI_CC) $(MURPHI_CFLAGS) -o $$base.verifier $$base.c -lpthread; }; then \
	    echo "FAULT $$name $$fault FAIL: build"; status=1; continue; \
	  fi; \
	  timeout $(MURPHI_BUDGET) $$base.verifier > $$base.log 2>&1 < /dev/null; \
	  found=$$(grep -A2 'error trace for' $$base.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ "$$found" = "$$expect" ]; then \
	    echo "FAULT $$name $$fault caught: $$found ($$(grep -c '^Rule ' $$base.log) steps)"; \
	  else \
	    echo "FAULT $$name $$fault FAIL: expected '$$expect', got '$$found'"; status=1; \
	  fi; \
	done < $(MURPHI_DIR)/faults.txt; \
	exit $$status
