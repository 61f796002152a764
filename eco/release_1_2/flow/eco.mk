# Release 1.2: the STATUS.FRAME_START change, made as a metal-only ECO on the release 1.1 layout.
# Included by the top Makefile after views.mk. The 1.1 sources stay as they are; the patches in eco/
# are applied to a copy under build/eco/src, which is resynthesized for the equivalence reference.

HOC_ECO12 := $(HOC_BUILD)/eco
HOC_ECO12_SRC := $(HOC_ECO12)/src
HOC_ECO12_PATCHES := $(sort $(wildcard $(HOC_ROOT)/eco/*.patch))
HOC_ECO12_DESIGN := $(HOC_ECO12_SRC)/design.json

.PHONY: eco12-src eco12-synth

# The copy is made afresh each time, and a patch that does not apply cleanly stops it. The bench's
# vectors are made again by the patched model, and paths in the copy's design.json are made relative
# to the project's root, as sign-off reads them.
eco12-src:
	@rm -rf $(HOC_ECO12_SRC).new && mkdir -p $(HOC_ECO12_SRC).new
	@cp -r $(HOC_ROOT)/rtl $(HOC_ROOT)/model $(HOC_ROOT)/tb $(HOC_ROOT)/design.json $(HOC_ECO12_SRC).new/
	@mkdir -p $(HOC_ECO12_SRC).new/tests && cp -r $(HOC_ROOT)/tests/cases $(HOC_ECO12_SRC).new/tests/
	@for patch in $(HOC_ECO12_PATCHES); do \
		patch -p1 --quiet --forward --no-backup-if-mismatch -r - -d $(HOC_ECO12_SRC).new < $$patch || \
			{ echo "eco12-src: $$(basename $$patch) does not apply"; exit 1; }; \
	done
	@cd $(HOC_ECO12_SRC).new && python3 model/gen_cases.py --out tests/cases tests/cases/*.json > /dev/null || \
		{ echo "eco12-src: the patched model could not make the test vectors"; exit 1; }
	@python3 $(HOC_ROOT)/eco/design_paths.py $(HOC_ECO12_SRC).new/design.json build/eco/src
	@if [ -d $(HOC_ECO12_SRC) ] && diff -r -q $(HOC_ECO12_SRC) $(HOC_ECO12_SRC).new > /dev/null; then \
		rm -rf $(HOC_ECO12_SRC).new; echo "eco12-src: unchanged"; \
	else \
		rm -rf $(HOC_ECO12_SRC) && mv $(HOC_ECO12_SRC).new $(HOC_ECO12_SRC) && \
		echo "eco12-src: $(words $(HOC_ECO12_PATCHES)) patches applied to a copy in $(HOC_ECO12_SRC)"; \
	fi

# Synthesis of the patched RTL, with the 1.1 settings, as the reference that equivalence compares the
# patched layout with
HOC_ECO12_ORFS_WORK := $(HOC_ECO12)/flow/orfs
HOC_ECO12_ORFS_RESULTS := $(HOC_ECO12_ORFS_WORK)/results/asap7/jialing_hoc/base
HOC_ECO12_ORFS_REPORTS := $(HOC_ECO12_ORFS_WORK)/reports/asap7/jialing_hoc/base
HOC_ECO12_SYNTH := $(HOC_ECO12)/synth
HOC_ECO12_NETLIST := $(HOC_ECO12_SYNTH)/jialing_hoc.v
HOC_ECO12_RTL = $(addprefix $(HOC_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(HOC_ECO12_DESIGN)'))['files']))"))
HOC_ECO12_ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(HOC_FLOW_DIR)/config.mk \
	WORK_HOME=$(HOC_ECO12_ORFS_WORK) NUM_CORES=$(HOC_THREADS) DONT_USE_CELLS='$(HOC_DONT_USE)' \
	VERILOG_FILES='$(HOC_ECO12_RTL)'

eco12-synth: eco12-src
	@$(HOC_STAGE) --name eco12_synth --stamp $(HOC_ECO12_SYNTH)/synth.stamp --log $(HOC_ECO12_SYNTH)/synth.log \
		--inputs $(HOC_ECO12_RTL) $(HOC_FLOW_DIR)/config.mk $(HOC_SCRIPTS)/synth_names.tcl --outputs $(HOC_ECO12_NETLIST) -- \
		sh -c "$(HOC_ECO12_ORFS_MAKE) clean_synth && $(HOC_ECO12_ORFS_MAKE) synth && \
		cp $(HOC_ECO12_ORFS_RESULTS)/1_2_yosys.v $(HOC_ECO12_NETLIST) && \
		cp $(HOC_ECO12_ORFS_REPORTS)/synth_stat.txt $(HOC_ECO12_SYNTH)/synth_stat.txt"
	@grep -E "Chip area|cells$$" $(HOC_ECO12_SYNTH)/synth_stat.txt | tail -2

# The ECO on a copy of the 1.1 final database: the patch is drawn on the spares, its nets are routed
# with every other wire held, and the final database, DEF, netlist, parasitics and GDS are written.
HOC_ECO12_ROUTE := $(HOC_ECO12)/route
HOC_ECO12_PATCHED := $(HOC_ECO12_ROUTE)/jialing_hoc.patched.odb
HOC_ECO12_TABLE := $(HOC_ECO12_ROUTE)/jialing_hoc.patched.patch.csv
HOC_ECO12_NETS := $(HOC_ECO12_ROUTE)/jialing_hoc.patched.nets.txt
HOC_ECO12_BOX := $(HOC_ECO12_ROUTE)/jialing_hoc.patched.box.txt
HOC_ECO12_ROUTED := $(HOC_ECO12_ROUTE)/jialing_hoc.routed.odb
HOC_ECO12_LAYERS := $(HOC_ECO12_ROUTE)/jialing_hoc.routed.layers.txt
HOC_ECO12_FINAL := $(HOC_ECO12)/final
HOC_ECO12_FINAL_ODB := $(HOC_ECO12_FINAL)/jialing_hoc.odb
HOC_ECO12_GDS := $(HOC_ECO12_FINAL)/jialing_hoc.gds
HOC_ECO12_SPEF := $(HOC_ECO12_FINAL)/jialing_hoc.extracted.spef

.PHONY: eco12-patch eco12-route eco12-final eco12-spef eco12-gds eco12-report

eco12-patch: final
	@$(HOC_STAGE) --name eco12_patch --stamp $(HOC_ECO12_PATCHED).stamp --log $(HOC_ECO12_ROUTE)/jialing_hoc.patched.log \
		--inputs $(HOC_SCRIPTS)/eco_frame_start.tcl $(HOC_COMMON) $(HOC_FINAL_ODB) \
		--outputs $(HOC_ECO12_PATCHED) $(HOC_ECO12_TABLE) $(HOC_ECO12_NETS) $(HOC_ECO12_BOX) -- \
		env HOC_ROOT=$(HOC_ROOT) HOC_INPUT=$(HOC_FINAL_ODB) HOC_OUTPUT=$(HOC_ECO12_PATCHED) \
		$(HOC_OPENROAD) -log $(HOC_ECO12_ROUTE)/jialing_hoc.patched.openroad.log $(HOC_SCRIPTS)/eco_frame_start.tcl
	@sed -n '/^eco: joins/,/^eco: .* nets changed/p' $(HOC_ECO12_ROUTE)/jialing_hoc.patched.log | cut -c1-160

eco12-route: eco12-patch
	@$(HOC_STAGE) --name eco12_route --stamp $(HOC_ECO12_ROUTED).stamp --log $(HOC_ECO12_ROUTE)/jialing_hoc.routed.log \
		--inputs $(HOC_SCRIPTS)/eco_route.py $(HOC_ECO12_PATCHED) $(HOC_ECO12_NETS) $(HOC_ECO12_BOX) \
		--outputs $(HOC_ECO12_ROUTED) $(HOC_ECO12_LAYERS) -- \
		env HOC_ROOT=$(HOC_ROOT) HOC_INPUT=$(HOC_ECO12_PATCHED) HOC_OUTPUT=$(HOC_ECO12_ROUTED) HOC_NETS=$(HOC_ECO12_NETS) \
		HOC_CHECK_BOX=$(HOC_ECO12_BOX) HOC_THREADS=$(HOC_THREADS) python3 $(HOC_SCRIPTS)/eco_route.py
	@grep "^round\|^eco route:" $(HOC_ECO12_ROUTE)/jialing_hoc.routed.log

eco12-final: eco12-route
	@$(call hoc_openroad_stage,eco12_final,eco_final.tcl,$(HOC_ECO12_ROUTED),$(HOC_ECO12_FINAL_ODB))

eco12-spef: eco12-final
	@$(call hoc_openroad_stage,eco12_extract,extract.tcl,$(HOC_ECO12_FINAL_ODB),$(HOC_ECO12_SPEF))

# The same stream as the 1.1 GDS (route.mk), from the ECO's DEF
eco12-gds: eco12-final
	@$(HOC_STAGE) --name eco12_gds --stamp $(HOC_ECO12_GDS).stamp --log $(HOC_ECO12_FINAL)/gds.log \
		--inputs $(HOC_ECO12_FINAL)/jialing_hoc.def $(HOC_LEFS) $(HOC_CELL_GDS) --outputs $(HOC_ECO12_GDS) -- \
		sh -c "python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(HOC_PLATFORM)/KLayout/asap7.lyt \
		--output $(HOC_ECO12_FINAL)/klayout.lyt --lef-files $(HOC_LEFS) --reference-dir $(HOC_ECO12_FINAL) && \
		env GDS_ALLOW_EMPTY='fakeram_256x.*' klayout -zz -rd design_name=jialing_hoc \
		-rd in_def=$(HOC_ECO12_FINAL)/jialing_hoc.def -rd in_files='$(HOC_CELL_GDS)' -rd seal_file= \
		-rd out_file=$(HOC_ECO12_GDS) -rd tech_file=$(HOC_ECO12_FINAL)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py"

eco12-report: eco12-spef
	@mkdir -p $(HOC_ECO12_FINAL)/reports
	@$(HOC_STAGE) --name eco12_report --stamp $(HOC_ECO12_FINAL)/reports/timing.txt.stamp --log $(HOC_ECO12_FINAL)/reports/timing.log \
		--inputs $(HOC_SCRIPTS)/eco_report.tcl $(HOC_COMMON) $(HOC_ECO12_FINAL_ODB) $(HOC_ECO12_SPEF) $(HOC_ECO12_TABLE) \
		--outputs $(HOC_ECO12_FINAL)/reports/timing.txt -- \
		env HOC_ROOT=$(HOC_ROOT) HOC_INPUT=$(HOC_ECO12_FINAL_ODB) HOC_SPEF=$(HOC_ECO12_SPEF) HOC_PATCH_TABLE=$(HOC_ECO12_TABLE) \
		HOC_REPORT=$(HOC_ECO12_FINAL)/reports/timing.txt $(HOC_OPENROAD) $(HOC_SCRIPTS)/eco_report.tcl
	@cat $(HOC_ECO12_FINAL)/reports/timing.txt | head -4

# Hand-off views of release 1.2, made by the 1.1 view stages on the ECO's final database. The 1.1
# layout stages are marked as made (-o), so the sub-make neither runs them nor writes their outputs
# to the ECO's paths.
HOC_ECO12_VIEWS := $(HOC_ECO12)/views
HOC_ECO12_VIEWS_FLAGS = --no-print-directory -o final -o final-spef -o gds \
	HOC_FINAL_ODB=$(HOC_ECO12_FINAL_ODB) HOC_FINAL_SPEF=$(HOC_ECO12_SPEF) HOC_GDS=$(HOC_ECO12_GDS)

# The 1.1 spare map is written to a folder of its own, and the map of 1.2 adds each used spare's
# function from the patch table.
HOC_ECO12_LAYOUT_SPARES := $(HOC_ECO12_VIEWS)/work/spares

.PHONY: eco12-views eco12-views-update
eco12-views: eco12-gds eco12-spef
	@$(MAKE) $(HOC_ECO12_VIEWS_FLAGS) HOC_VIEWS=$(HOC_ECO12_VIEWS) \
		views-abstract $(HOC_VIEW_LIBERTY) $(HOC_VIEW_LIBERTY_EARLY) $(HOC_VIEW_SDCS)
	@$(MAKE) $(HOC_ECO12_VIEWS_FLAGS) HOC_VIEWS=$(HOC_ECO12_LAYOUT_SPARES) views-spares
	@$(PYTHON) $(HOC_SCRIPTS)/eco_spare_map.py $(HOC_ECO12_LAYOUT_SPARES)/jialing_hoc.spares.csv $(HOC_ECO12_TABLE) \
		$(HOC_ECO12_VIEWS)/jialing_hoc.spares.csv
	@cd $(HOC_ECO12_VIEWS) && ls -l jialing_hoc.gds jialing_hoc.spef jialing_hoc.v jialing_hoc.physical.v $(HOC_VIEW_TEXTS)

# Copies the text views into views_1_2/, where they are committed.
eco12-views-update: eco12-views
	mkdir -p $(HOC_ROOT)/views_1_2
	cp $(addprefix $(HOC_ECO12_VIEWS)/,$(HOC_VIEW_TEXTS)) $(HOC_ROOT)/views_1_2/

# The 1.1 view checks on the views of 1.2: the Liberty views against the ECO's netlist and SPEF,
# and the committed views of views_1_2/ read into a top level of one instance
.PHONY: eco12-liberty-check eco12-views-abstract-check eco12-views-sdc-check eco12-views-top-check
eco12-liberty-check: eco12-views
	@$(MAKE) $(HOC_ECO12_VIEWS_FLAGS) -o views HOC_VIEWS=$(HOC_ECO12_VIEWS) liberty-check

HOC_ECO12_TOP_CHECK := $(HOC_ECO12)/views_top_check
eco12-views-abstract-check:
	@mkdir -p $(HOC_ECO12_TOP_CHECK)
	env HOC_VIEWS=$(HOC_ROOT)/views_1_2 HOC_OUT=$(HOC_ECO12_TOP_CHECK)/committed \
		openroad -exit -no_init -threads 1 -log $(HOC_ECO12_TOP_CHECK)/committed.log $(HOC_ROOT)/scripts/check_views_top.tcl \
		| grep -E "^(PASS|FAIL|INFO|CHECK_VIEWS_TOP)"; exit $${PIPESTATUS[0]}

eco12-views-sdc-check: eco12-views
	$(PYTHON) $(HOC_ROOT)/scripts/check_views_sdc.py --views $(HOC_ROOT)/views_1_2 \
		--netlist $(HOC_ECO12_VIEWS)/jialing_hoc.v --spef $(HOC_ECO12_VIEWS)/jialing_hoc.spef --out $(HOC_ECO12_TOP_CHECK)/sdc

eco12-views-top-check: eco12-views-abstract-check eco12-views-sdc-check

ECO12_VIEW_CHECKS := eco12-liberty-check eco12-views-top-check

# Spares of the ECO layout: the used ones against the patch table and their 1.1 places, every other
# one under the 1.1 rules, and the reach of each class over the spares left
HOC_ECO12_SPARE_CHECK := $(HOC_ECO12)/spare_check
HOC_ECO12_SPARE_ENV := env HOC_ROOT=$(HOC_ROOT) HOC_INPUT=$(HOC_ECO12_FINAL_ODB) HOC_REFERENCE=$(HOC_FINAL_ODB) \
	HOC_SPARE_PLAN=$(HOC_SPARE_PLAN) HOC_CHAINS=$(HOC_CHAINS) HOC_PATCH_TABLE=$(HOC_ECO12_TABLE)

.PHONY: eco12-spare-check eco12-spare-check-broken eco12-xcheck eco12-xcheck-scan-mode-cut eco12-scan-sim \
	eco12-layout-check

eco12-spare-check: eco12-final
	@mkdir -p $(HOC_ECO12_SPARE_CHECK)
	@$(HOC_ECO12_SPARE_ENV) HOC_REPORT=$(HOC_ECO12_SPARE_CHECK)/report.txt openroad -exit -no_init -threads 2 \
		$(HOC_ROOT)/scripts/eco_check_spares.tcl > $(HOC_ECO12_SPARE_CHECK)/check.log 2>&1; status=$$?; \
	cat $(HOC_ECO12_SPARE_CHECK)/report.txt || echo "eco12-spare-check: no report, see $(HOC_ECO12_SPARE_CHECK)/check.log"; \
	test $$status -eq 0 && test "$$(tail -n 1 $(HOC_ECO12_SPARE_CHECK)/report.txt)" = "SPARES PASS"

# The same check must fail on a used spare input left on its tie net and an unused spare input on a
# logic net, naming both. This target passes only if it does.
eco12-spare-check-broken: eco12-final
	@mkdir -p $(HOC_ECO12_SPARE_CHECK)
	@if $(HOC_ECO12_SPARE_ENV) HOC_BREAK=$(HOC_ROOT)/tests/cases/eco_spares_broken.tcl \
		HOC_REPORT=$(HOC_ECO12_SPARE_CHECK)/broken.txt openroad -exit -no_init -threads 2 \
		$(HOC_ROOT)/scripts/eco_check_spares.tcl > $(HOC_ECO12_SPARE_CHECK)/broken.log 2>&1; then \
		echo "eco12-spare-check-broken: the check passed the broken layout"; exit 1; \
	fi; \
	for check in used_tie tie_input; do \
		subject=$$(sed -n "s/^eco_spares_broken: $$check //p" $(HOC_ECO12_SPARE_CHECK)/broken.log); \
		test -n "$$subject" || { echo "eco12-spare-check-broken: the $$check fault was not made, see $(HOC_ECO12_SPARE_CHECK)/broken.log"; exit 1; }; \
		grep -E "^FAIL +$$check +$$subject( |$$)" $(HOC_ECO12_SPARE_CHECK)/broken.txt || \
			{ echo "eco12-spare-check-broken: no $$check failure for $$subject"; exit 1; }; \
	done; \
	tail -n 1 $(HOC_ECO12_SPARE_CHECK)/broken.txt; \
	echo "eco12-spare-check-broken: the check failed on both faults, as it must"

# Four-state check of the ECO's layout netlist with the 1.1 script, after reset with scan_mode at 0
# and after a shift with scan_mode at 1. The patch's flops are checked beside the control outputs.
HOC_ECO12_XCHECK := $(HOC_ECO12)/xcheck
HOC_ECO12_XCHECK_RUN := python3 $(HOC_ROOT)/scripts/eco_xcheck.py --bench $(HOC_ECO12_SRC)/tb/jialing_hoc_xcheck_tb.sv \
	--table $(HOC_ECO12_TABLE) --chains $(HOC_CHAINS)

eco12-xcheck: eco12-final eco12-src
	@failed=""; \
	for mode in 0 1; do \
		$(HOC_ECO12_XCHECK_RUN) --netlist $(HOC_ECO12_FINAL)/jialing_hoc.v --scan-mode $$mode \
			--out $(HOC_ECO12_XCHECK)/scan_mode_$$mode || failed="$$failed $$mode"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco12-xcheck: failed with scan_mode$$failed"; exit 1; fi; \
	echo "eco12-xcheck: passed with scan_mode 0 and 1"

# The check must fail on a copy of the netlist in which the patch does not see scan_mode, with both
# of the patch's flops unknown. This target passes only if it does.
eco12-xcheck-scan-mode-cut: eco12-final eco12-src
	@mkdir -p $(HOC_ECO12_XCHECK)/scan_mode_cut
	@python3 $(HOC_ROOT)/tests/cases/eco_xcheck_scan_mode_cut.py $(HOC_ECO12_FINAL)/jialing_hoc.v $(HOC_ECO12_TABLE) \
		$(HOC_ECO12_XCHECK)/scan_mode_cut/jialing_hoc.v
	@result=$(HOC_ECO12_XCHECK)/scan_mode_cut/result.txt; \
	if $(HOC_ECO12_XCHECK_RUN) --netlist $(HOC_ECO12_XCHECK)/scan_mode_cut/jialing_hoc.v --scan-mode 1 \
		--out $(HOC_ECO12_XCHECK)/scan_mode_cut/run > $$result 2>&1; then \
		echo "eco12-xcheck-scan-mode-cut: the check passed the cut netlist"; exit 1; \
	fi; \
	flops=$$(sed -n "s/^eco_xcheck: .*, flops //p" $$result); \
	test -n "$$flops" || { echo "eco12-xcheck-scan-mode-cut: failed for another reason"; cat $$result; exit 1; }; \
	for flop in $$flops; do \
		grep -E "^$$flop .* FAIL$$" $$result || { echo "eco12-xcheck-scan-mode-cut: $$flop did not fail"; cat $$result; exit 1; }; \
	done; \
	grep -E "^irq " $$result; \
	echo "eco12-xcheck-scan-mode-cut: failed as it must"

# Shift through the 1.1 chains on the ECO layout. The patch's flops keep their spare names, so the
# simulation fails if one is on a chain; they are also looked up in the chain list by name here.
HOC_ECO12_SCAN_SIM := $(HOC_ECO12)/scan_sim
eco12-scan-sim: eco12-final
	python3 $(HOC_ROOT)/scripts/scan_shift_sim.py --db $(HOC_ECO12_FINAL_ODB) --chains $(HOC_CHAINS) \
		--out $(HOC_ECO12_SCAN_SIM) --jobs 4
	@flops=$$(awk -F, 'NR > 2 && $$2 ~ /^SDFH/ { print $$1 }' $(HOC_ECO12_TABLE) | sort -u); \
	test -n "$$flops" || { echo "eco12-scan-sim: no flop in $(HOC_ECO12_TABLE)"; exit 1; }; \
	for flop in $$flops; do \
		if cut -d, -f3 $(HOC_CHAINS) | grep -qx "$$flop"; then echo "eco12-scan-sim: $$flop is on a chain"; exit 1; fi; \
	done; \
	echo "eco12-scan-sim: the patch's flops are on no chain:" $$flops

# Utilization, Vt mix and clock trees of the ECO layout, with two threads a session
eco12-layout-check: eco12-final
	env HOC_ROOT=$(HOC_ROOT) HOC_INPUT=$(HOC_ECO12_FINAL_ODB) HOC_REPORT=$(HOC_ECO12)/layout_check/report.txt \
		HOC_THREADS=2 $(HOC_ROOT)/scripts/check_layout.sh

# The project's own checks of the ECO layout, for make signoff
ECO12_CHECKS := eco12-spare-check eco12-xcheck eco12-scan-sim eco12-layout-check

# Picture of the patch: the used spares and the rerouted nets around island 24
.PHONY: eco12-image eco12-bench
eco12-image: eco12-final
	env HOC_INPUT=$(HOC_ECO12_FINAL_ODB) HOC_PATCH_TABLE=$(HOC_ECO12_TABLE) HOC_NETS=$(HOC_ECO12_NETS) \
		HOC_IMAGE=$(HOC_ECO12_FINAL)/jialing_hoc_eco_patch.png QT_QPA_PLATFORM=offscreen \
		timeout 900 openroad -no_init -gui $(HOC_SCRIPTS)/eco_image.tcl

# Sign-off configuration of the ECO, and the bench of the patched RTL for CI
ECO12_CONFIG := signoff/jialing_hoc_eco.toml
eco12-bench: eco12-src
	$(SIGNOFF) run $(ECO12_CONFIG) --only lock,design,bench --out build/signoff_eco12_bench
