# Jialing-HOC build and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/jialing_hoc.toml
THREADS ?= 8
export TMPDIR := /tmp

.PHONY: all cases model-test bench mutants coverage ci signoff clean

all: place

# generated test vectors
CASE_SPECS := $(wildcard tests/cases/*.json)
cases:
	$(PYTHON) model/gen_cases.py $(CASE_SPECS)

model-test:
	$(PYTHON) model/test_model.py

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff_bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff_mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(THREADS) --out build/signoff_coverage

-include flow/flow.mk

clean:
	rm -rf build/*
