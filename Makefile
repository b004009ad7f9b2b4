# Haar-TWE: tests, layout of both levels and sign-off, from the project's root
#   make test       the CI suite (README)
#   make model      the Murphi models of the tracker protocol (outside CI)
#   make shard      shard flow through placement
#   make top        top flow through placement, on the routed shard's views
#   make signoff    both levels to GDS, the sign-off command on each, and the own checks
#   make views      hand-off views of both levels from their routed databases

PYTHON ?= python3
SIGNOFF ?= signoff
VENV := build/venv

.PHONY: test model-test function function-top function-shard flow-ci shard-ci top-ci early shard top bench views views-faults signoff

# The function runs and the flows go side by side, within the machine's cores
FUNCTION_THREADS ?= 5

test:
	$(MAKE) -j 4 --output-sync=target model-test function-top function-shard flow-ci

# Reference model
$(VENV)/stamp: requirements.txt
	$(PYTHON) -m venv $(VENV)
	$(VENV)/bin/pip install --quiet -r requirements.txt
	touch $@

model-test: $(VENV)/stamp
	$(VENV)/bin/python -m pytest -q model

# Bench on the RTL of both levels, with coverage and mutants; the shard has a
# bench of its own at its pins
function: function-top function-shard

function-top:
	$(SIGNOFF) run signoff/haar_twe.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_THREADS) \
	  --out build/signoff/haar_twe.function

function-shard:
	$(SIGNOFF) run signoff/twe_shard.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_THREADS) \
	  --out build/signoff/twe_shard.function

# The shard's flow, then the top's on the routed shard's views. The flows
# run their stages one at a time, whatever -j the suite runs with.
flow-ci:
	$(MAKE) -j1 shard-ci
	$(MAKE) -j1 top-ci

# Shard through placement, with its gates, floorplan check, equivalence and early sign-off
shard-ci:
	$(MAKE) -f flow/twe_shard/Makefile ci

# Top: the shard routed and its views, then the top through placement with
# its early sign-off
top-ci:
	$(MAKE) -f flow/twe_shard/Makefile gds
	$(MAKE) -f flow/twe_shard/Makefile views
	$(MAKE) -f flow/haar_twe/Makefile ci

bench:
	sh tb/run.sh
	sh tb/run_shard.sh

shard:
	$(MAKE) -f flow/twe_shard/Makefile place timing check picture

top:
	$(MAKE) -f flow/twe_shard/Makefile gds
	$(MAKE) -f flow/twe_shard/Makefile views
	$(MAKE) -f flow/haar_twe/Makefile place

# Hand-off views of both levels, each from its routed database. The flow
# stages run first where their inputs changed, the shard's before the top's.
views:
	$(MAKE) -f flow/twe_shard/Makefile gds signoff-files
	$(MAKE) -f flow/twe_shard/Makefile views
	$(MAKE) -f flow/haar_twe/Makefile gds signoff-files
	$(MAKE) -f flow/haar_twe/Makefile views

# The shard's supply feed points, where the top's M7 straps land on its M6
# pins. The committed copy must equal the one written from today's top.
SHARD_SOURCES := signoff/twe_shard.sources.toml

.PHONY: shard-sources shard-sources-check
shard-sources:
	$(PYTHON) scripts/shard_supply_points.py --def build/flow_top/final.def \
	  --lef build/views/twe_shard/twe_shard.lef --output $(SHARD_SOURCES)

shard-sources-check:
	mkdir -p build/signoff
	$(PYTHON) scripts/shard_supply_points.py --def build/flow_top/final.def \
	  --lef build/views/twe_shard/twe_shard.lef --output build/signoff/twe_shard.sources.toml
	diff -q $(SHARD_SOURCES) build/signoff/twe_shard.sources.toml || \
	  { echo "shard-sources-check: FAIL $(SHARD_SOURCES) is not the top's; run make shard-sources"; exit 1; }

# Committed generated documents against those that today's build writes: the
# pin orders of both routed levels, the shard's feed points and the top's bump
# table. DOCUMENTS names the folder of the committed pin orders, so that the
# fault below can hand the check a stale copy.
DOCUMENTS ?= doc
PIN_ORDERS := twe_shard haar_twe

.PHONY: documents-check documents-check-fault
documents-check:
	@status=0; \
	for level in $(PIN_ORDERS); do \
	  committed=$(DOCUMENTS)/pin_order_$$level.rst; built=build/views/$$level/pin_order_$$level.rst; \
	  if [ ! -s $$built ]; then \
	    echo "documents-check: FAIL $$built was not built"; status=1; \
	  elif [ ! -f $$committed ]; then \
	    echo "documents-check: FAIL no $$committed"; status=1; \
	  elif ! cmp -s $$committed $$built; then \
	    echo "documents-check: FAIL $$committed is not the one built from today's layout; run make -f flow/$$level/Makefile pin-order-doc"; \
	    diff $$committed $$built | head -6 | sed 's/^/    /'; status=1; \
	  else \
	    echo "documents-check: PASS $$committed"; \
	  fi; \
	done; \
	$(MAKE) --no-print-directory shard-sources-check && echo "documents-check: PASS $(SHARD_SOURCES)" || status=1; \
	$(MAKE) --no-print-directory -f flow/haar_twe/Makefile power-sources-check && echo "documents-check: PASS signoff/haar_twe.sources.toml" || status=1; \
	exit $$status

# A pin order whose first pin sits 0.048 um off today's place must fail the check
documents-check-fault:
	rm -rf build/documents_fault && mkdir -p build/documents_fault
	cp doc/pin_order_*.rst build/documents_fault/
	sed -i -e '0,/^rst_n  *north  *M5  *2\.700 /s/2\.700 /2.652 /' build/documents_fault/pin_order_twe_shard.rst
	! cmp -s doc/pin_order_twe_shard.rst build/documents_fault/pin_order_twe_shard.rst
	@if $(MAKE) --no-print-directory documents-check DOCUMENTS=build/documents_fault > build/documents_fault/check.log 2>&1; then \
	  echo "documents-check-fault: MISSED, a stale pin order passed"; exit 1; \
	elif grep -q "FAIL build/documents_fault/pin_order_twe_shard.rst is not the one built" build/documents_fault/check.log; then \
	  echo "documents-check-fault: caught the stale pin order"; grep "^documents-check: FAIL" build/documents_fault/check.log | sed 's/^/    /'; \
	else \
	  echo "documents-check-fault: the check failed for another reason"; cat build/documents_fault/check.log; exit 1; \
	fi

# Sign-off of both levels from what make builds: the layouts and views, the
# sign-off command on the shard and then on the top, and our own checks.
# Every step runs whatever the others gave, and the target fails if any did.
SIGNOFF_THREADS ?= 8

signoff:
	@status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) documents-check || status=1; \
	$(SIGNOFF) run signoff/twe_shard.toml -j $(SIGNOFF_THREADS) --out build/signoff/twe_shard || status=1; \
	$(SIGNOFF) run signoff/haar_twe.toml -j $(SIGNOFF_THREADS) --out build/signoff/haar_twe || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	$(MAKE) -f flow/haar_twe/Makefile -f flow/haar_twe/flat_timing.mk flat-timing || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAILED, see the lines above"; fi; \
	exit $$status

# The views' own checks must fail on planted faults
views-faults:
	$(MAKE) -f flow/twe_shard/Makefile views-faults

include signoff_scripts.mk
include flow/pictures.mk
include flow/triage.mk
include flow/twe_shard/budgets.mk
-include model/murphi/model.mk
