# Haar-TWE: tests, layout of both levels and sign-off, from the project's root
#   make test       the CI suite (README)
#   make model      the Murphi models of the tracker protocol (outside CI)
#   make shard      shard flow through placement
#   make top        top flow through placement, on the shard's abstract

PYTHON ?= python3
SIGNOFF ?= signoff
VENV := build/venv

.PHONY: test model-test function shard-ci top-ci early shard top bench

test: model-test function shard-ci top-ci

# Reference model
$(VENV)/stamp: requirements.txt
	$(PYTHON) -m venv $(VENV)
	$(VENV)/bin/pip install --quiet -r requirements.txt
	touch $@

model-test: $(VENV)/stamp
	$(VENV)/bin/python -m pytest -q model

# Bench on the RTL of both levels, with mutants; the shard is tested where it stands in the top
function:
	$(SIGNOFF) run signoff/haar_twe.toml --only lock,design,bench,mutants -j 8 --out build/signoff/haar_twe.function
	$(SIGNOFF) run signoff/twe_shard.toml --only lock,design,bench,mutants -j 8 --out build/signoff/twe_shard.function

# Shard through placement, with its gates, floorplan check, equivalence and early sign-off
shard-ci:
	$(MAKE) -f flow/twe_shard/Makefile ci

# Top: synthesis on the shard's abstract, early sign-off on its placement
top-ci:
	$(MAKE) -f flow/twe_shard/Makefile abstract
	$(MAKE) -f flow/haar_twe/Makefile ci

bench:
	sh tb/run.sh

shard:
	$(MAKE) -f flow/twe_shard/Makefile place timing check picture

top:
	$(MAKE) -f flow/twe_shard/Makefile abstract
	$(MAKE) -f flow/haar_twe/Makefile place

-include model/murphi/model.mk
