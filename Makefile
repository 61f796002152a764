# Jialing-HOC build and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/jialing_hoc.toml
THREADS ?= 8
export TMPDIR := /tmp

.PHONY: all cases cases-check model-test bench mutants coverage ci ci-function ci-flow ci-random-start curve-file-report scan scan-sim \
	scan-sim-final scan-sim-spare-on-chain xcheck random-start-check layout-check hold-check signoff clean \
	exception-reach exception-reach-unreached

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
-include flow/route.mk
-include flow/views.mk

# The committed vectors must be what the model makes of the committed scenarios.
cases-check:
	rm -rf build/cases_check && mkdir -p build/cases_check
	$(PYTHON) model/gen_cases.py --out build/cases_check $(CASE_SPECS)
	@for spec in $(CASE_SPECS); do \
		name=$$(basename $$spec .json); \
		diff -r -q tests/cases/$$name build/cases_check/$$name || { echo "cases-check: tests/cases/$$name is stale, run make cases"; exit 1; }; \
	done
	@echo "cases-check: $(words $(CASE_SPECS)) cases match the model"

# Area and read-path slack of the curve file on the final layout, at SS with extracted parasitics
curve-file-report: final-spef
	mkdir -p $(HOC_FINAL)/reports
	env HOC_ROOT=$(CURDIR) HOC_INPUT=$(HOC_FINAL_ODB) HOC_SPEF=$(HOC_FINAL_SPEF) HOC_REPORT=$(HOC_FINAL)/reports/curve_file.txt \
		openroad -exit -no_init -threads $(THREADS) -log $(HOC_FINAL)/reports/curve_file.log scripts/curve_file_report.tcl
	@sed -n '1,/^$$/p' $(HOC_FINAL)/reports/curve_file.txt

# Endpoints under each timing exception of both modes, on the final layout
HOC_REACH := $(HOC_FINAL)/reports/exception_reach
exception-reach: final
	@mkdir -p $(HOC_REACH)
	@for mode in func shift; do \
		env HOC_ROOT=$(CURDIR) HOC_INPUT=$(HOC_FINAL_ODB) HOC_SDC=$(CURDIR)/constraints/jialing_hoc_$$mode.sdc \
			HOC_MODE=$$mode HOC_OUT=$(HOC_REACH)/$$mode.txt openroad -exit -no_init -threads 4 \
			-log $(HOC_REACH)/$$mode.log scripts/exception_reach.tcl > /dev/null || { echo "exception-reach: $$mode failed"; exit 1; }; \
		grep -v "^  endpoints:" $(HOC_REACH)/$$mode.txt; \
	done

# The same report must fail on an exception that reaches no endpoint.
exception-reach-unreached: final
	@mkdir -p $(HOC_REACH)
	cat constraints/jialing_hoc_func.sdc tests/cases/exception_unreached.sdc > $(HOC_REACH)/unreached.sdc
	@if env HOC_ROOT=$(CURDIR) HOC_INPUT=$(HOC_FINAL_ODB) HOC_SDC=$(HOC_REACH)/unreached.sdc HOC_MODE=func \
		HOC_OUT=$(HOC_REACH)/unreached.txt openroad -exit -no_init -threads 4 -log $(HOC_REACH)/unreached.log \
		scripts/exception_reach.tcl > /dev/null; then \
		echo "exception-reach-unreached: the report passed an exception that reaches nothing"; exit 1; \
	fi; \
	grep -B5 "FAIL" $(HOC_REACH)/unreached.txt; echo "exception-reach-unreached: failed as it must"

# Scan chains are stitched on the placed database by location, then simulated in shift.
HOC_SCAN_ODB := build/scan/jialing_hoc.scan.odb
scan: place
	@$(call hoc_openroad_stage,scan_stitch,scan_stitch.tcl,$(HOC_PLACED_ODB),$(CURDIR)/$(HOC_SCAN_ODB),$(HOC_SCAN_SCRIPTS))

scan-sim: scan
	$(PYTHON) scripts/scan_shift_sim.py --db $(HOC_SCAN_ODB) --chains build/scan/jialing_hoc.scan_chains.csv \
		--out build/scan/sim --jobs 6

# The same shift through the final layout, with the clock trees and the hold buffers on the chains
scan-sim-final: final
	$(PYTHON) scripts/scan_shift_sim.py --db $(HOC_FINAL_ODB) --chains $(HOC_CHAINS) \
		--out build/final/scan_sim --jobs 6

# The shift simulation must fail on a chain list with a spare flop on a chain.
scan-sim-spare-on-chain: final
	@mkdir -p build/final/scan_sim_spare
	$(PYTHON) tests/cases/scan_chains_spare.py $(HOC_CHAINS) $(HOC_SPARE_PLAN) build/final/scan_sim_spare/chains.csv
	@if $(PYTHON) scripts/scan_shift_sim.py --db $(HOC_FINAL_ODB) --chains build/final/scan_sim_spare/chains.csv \
		--out build/final/scan_sim_spare --jobs 6 > build/final/scan_sim_spare/result.txt 2>&1; then \
		echo "scan-sim-spare-on-chain: the simulation passed a spare flop on a chain"; exit 1; \
	fi; \
	grep "spare flops on a chain" build/final/scan_sim_spare/result.txt || \
		{ echo "scan-sim-spare-on-chain: failed for another reason"; cat build/final/scan_sim_spare/result.txt; exit 1; }
	@echo "scan-sim-spare-on-chain: failed as it must"

# Four-state reset check in Icarus, on the synthesized netlist since Icarus cannot elaborate the RTL
xcheck: synth
	scripts/xcheck.sh

# The bench's runs on the RTL from random register and memory contents before the resets
random-start-check:
	$(PYTHON) scripts/random_start_check.py --threads $(THREADS)

# Utilization, Vt mix and clock trees of the final layout, which sign-off does not judge. Each part
# is an openroad session of four threads, two at a time.
layout-check: final
	env HOC_ROOT=$(CURDIR) HOC_INPUT=$(HOC_FINAL_ODB) HOC_REPORT=$(HOC_BUILD)/layout_check/report.txt \
		scripts/check_layout.sh

# The same check must fail on a baseline whose core_clk mean at SS is 8 ps off, naming that figure, and
# on the hold buffer entry that the baseline lacks, with no miss taken as listed. This target passes
# only if it does.
HOC_LAYOUT_SHIFTED := $(HOC_BUILD)/layout_check_shifted
.PHONY: layout-check-baseline-shifted
layout-check-baseline-shifted: final
	@shifted=$$(awk '$$1 == "SS" && $$2 == "core_clk_mean_arrival" {printf "%.1f", $$3}' tests/cases/layout_baseline_shifted.txt); \
	test -n "$$shifted" || { echo "layout-check-baseline-shifted: the case has no SS core_clk mean"; exit 1; }; \
	if env HOC_ROOT=$(CURDIR) HOC_INPUT=$(HOC_FINAL_ODB) HOC_BASELINE=$(CURDIR)/tests/cases/layout_baseline_shifted.txt HOC_PENDING=/dev/null \
		HOC_REPORT=$(HOC_LAYOUT_SHIFTED)/report.txt scripts/check_layout.sh > /dev/null; then \
		echo "layout-check-baseline-shifted: the check passed the shifted baseline"; exit 1; \
	fi; \
	grep -E "^FAIL SS +core_clk_mean_arrival .*, baseline $$shifted ps, " $(HOC_LAYOUT_SHIFTED)/report.txt || \
		{ echo "layout-check-baseline-shifted: no failure against the SS core_clk mean of $$shifted ps"; exit 1; }; \
	grep -E "^FAIL area +hold_buffers .*, no baseline entry area hold_buffers " $(HOC_LAYOUT_SHIFTED)/report.txt || \
		{ echo "layout-check-baseline-shifted: no failure for the missing hold buffer entry"; exit 1; }; \
	echo "layout-check-baseline-shifted: the check failed on the shifted mean and the missing entry, as it must"

# Hold at SS, TT and FF in both modes on the final layout's extracted parasitics, against the 10 ps
# that timing inside a top level needs. Sign-off judges hold against 0.
HOC_HOLD_CHECK := $(HOC_BUILD)/hold_check
HOC_HOLD_ENV := env HOC_ROOT=$(CURDIR) HOC_INPUT=$(HOC_FINAL_ODB) HOC_SPEF=$(HOC_FINAL_SPEF)
.PHONY: hold-check hold-check-broken
hold-check: final-spef
	@$(HOC_HOLD_ENV) HOC_REPORT=$(HOC_HOLD_CHECK)/report.txt scripts/check_hold.sh

# The same check must fail at FF in func once the early delays of the worst hold path's cells are cut
# to a tenth, naming that endpoint. This target passes only if it does.
hold-check-broken: final-spef
	@mkdir -p $(HOC_HOLD_CHECK)
	@if $(HOC_HOLD_ENV) HOC_BREAK=$(CURDIR)/tests/cases/hold_broken.tcl HOC_CORNER=FF HOC_MODE=func \
		HOC_REPORT=$(HOC_HOLD_CHECK)/broken.txt openroad -exit -no_init -threads 2 scripts/check_hold.tcl \
		> $(HOC_HOLD_CHECK)/broken.log 2>&1; then \
		echo "hold-check-broken: the check passed the spoiled timing"; exit 1; \
	fi; \
	endpoint=$$(sed -n "s/^hold_broken: \([^ ]*\) .*/\1/p" $(HOC_HOLD_CHECK)/broken.log); \
	test -n "$$endpoint" || { echo "hold-check-broken: the fault was not made, see $(HOC_HOLD_CHECK)/broken.log"; exit 1; }; \
	grep -F -- "$$endpoint" $(HOC_HOLD_CHECK)/broken.txt | grep "^FAIL FF func  hold " || \
		{ echo "hold-check-broken: no hold failure for $$endpoint"; cat $(HOC_HOLD_CHECK)/broken.txt; exit 1; }; \
	echo "hold-check-broken: the check failed on the early data of $$endpoint, as it must"

# Spare islands of the final layout against the plan that the spare stage wrote: connections, clocks,
# chains, mix, area and reach
HOC_SPARE_CHECK := $(HOC_BUILD)/spare_check
HOC_SPARE_CHECK_ENV := env HOC_ROOT=$(CURDIR) HOC_INPUT=$(HOC_FINAL_ODB) HOC_SPARE_PLAN=$(HOC_SPARE_PLAN) \
	HOC_CHAINS=$(HOC_CHAINS)
.PHONY: spare-check spare-check-broken
spare-check: final
	@mkdir -p $(HOC_SPARE_CHECK)
	@$(HOC_SPARE_CHECK_ENV) HOC_REPORT=$(HOC_SPARE_CHECK)/report.txt openroad -exit -no_init -threads 2 \
		scripts/check_spares.tcl > $(HOC_SPARE_CHECK)/check.log 2>&1; status=$$?; \
	cat $(HOC_SPARE_CHECK)/report.txt || echo "spare-check: no report, see $(HOC_SPARE_CHECK)/check.log"; \
	test $$status -eq 0 && test "$$(tail -n 1 $(HOC_SPARE_CHECK)/report.txt)" = "SPARES PASS"

# The same check must fail on a layout with six spare faults, naming each. This target passes only
# if it does.
spare-check-broken: final
	@mkdir -p $(HOC_SPARE_CHECK)
	@if $(HOC_SPARE_CHECK_ENV) HOC_BREAK=$(CURDIR)/tests/cases/spares_broken.tcl HOC_REPORT=$(HOC_SPARE_CHECK)/broken.txt \
		openroad -exit -no_init -threads 2 scripts/check_spares.tcl > $(HOC_SPARE_CHECK)/broken.log 2>&1; then \
		echo "spare-check-broken: the check passed the broken layout"; exit 1; \
	fi; \
	for check in resized missing tie_input output clock island_class; do \
		subject=$$(sed -n "s/^spares_broken: $$check //p" $(HOC_SPARE_CHECK)/broken.log); \
		test -n "$$subject" || { echo "spare-check-broken: the $$check fault was not made, see $(HOC_SPARE_CHECK)/broken.log"; exit 1; }; \
		grep -E "^FAIL +$$check +$$subject( |$$)" $(HOC_SPARE_CHECK)/broken.txt || \
			{ echo "spare-check-broken: no $$check failure for $$subject"; exit 1; }; \
	done; \
	echo "spare-check-broken: the check failed on the six faults, as it must"

# From a clean checkout to the GDS and the hand-off views, then sign-off, which compares the committed
# views with the rebuilt ones, and the project's own checks and reports on the layout. Every check runs
# even where an earlier one failed, and the target fails if any did. Sign-off passes with items open
# only where each is listed in signoff/pending.
signoff: gds views
	@failed=""; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) || failed="$$failed sign-off"; \
	for check in check-floorplan scan-sim-final xcheck random-start-check layout-check hold-check hold-check-broken spare-check \
		liberty-check views-top-check curve-file-report exception-reach; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: sign-off and the project's checks passed"

# The test command. The committed views are read into a top level and compared with those of release
# 1.2, and each check is run on a broken copy, which it must fail. Their SDC files need the built
# netlist and SPEF, so they are timed in make signoff (views-top-check), not here. Bench, coverage and
# mutants, and the bench's runs from random starts, run beside the flow through placement. The early
# sign-off and the floorplan check read the placed database.
ci:
	$(MAKE) --no-print-directory cases-check
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory views-abstract-check
	$(MAKE) --no-print-directory views-abstract-check-broken
	$(MAKE) --no-print-directory views-release-check-committed
	$(MAKE) --no-print-directory views-release-check-broken
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-function ci-flow ci-random-start
	@echo "ci: 10 passed, 0 failed"

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_function

ci-random-start:
	$(PYTHON) scripts/random_start_check.py --threads 4

ci-flow: place
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $(HOC_PLACED_ODB) --out build/signoff_early
	env HOC_ROOT=$(CURDIR) HOC_CHECK_REPORT=build/flow/check_floorplan.txt \
		openroad -exit -no_init -threads $(THREADS) -log build/flow/check_floorplan.log scripts/check_floorplan.tcl

clean:
	rm -rf build/*
