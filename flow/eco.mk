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
		--outputs $(HOC_ECO12_PATCHED) $(HOC_ECO12_TABLE) $(HOC_ECO12_NETS) -- \
		env HOC_ROOT=$(HOC_ROOT) HOC_INPUT=$(HOC_FINAL_ODB) HOC_OUTPUT=$(HOC_ECO12_PATCHED) \
		$(HOC_OPENROAD) -log $(HOC_ECO12_ROUTE)/jialing_hoc.patched.openroad.log $(HOC_SCRIPTS)/eco_frame_start.tcl
	@sed -n '/^eco: joins/,/^eco: .* nets changed/p' $(HOC_ECO12_ROUTE)/jialing_hoc.patched.log | cut -c1-160

eco12-route: eco12-patch
	@$(HOC_STAGE) --name eco12_route --stamp $(HOC_ECO12_ROUTED).stamp --log $(HOC_ECO12_ROUTE)/jialing_hoc.routed.log \
		--inputs $(HOC_SCRIPTS)/eco_route.py $(HOC_ECO12_PATCHED) $(HOC_ECO12_NETS) --outputs $(HOC_ECO12_ROUTED) $(HOC_ECO12_LAYERS) -- \
		env HOC_ROOT=$(HOC_ROOT) HOC_INPUT=$(HOC_ECO12_PATCHED) HOC_OUTPUT=$(HOC_ECO12_ROUTED) HOC_NETS=$(HOC_ECO12_NETS) \
		HOC_THREADS=$(HOC_THREADS) openroad -python -exit -no_init -threads $(HOC_THREADS) \
		-log $(HOC_ECO12_ROUTE)/jialing_hoc.routed.openroad.log $(HOC_SCRIPTS)/eco_route.py
	@grep "^eco route:" $(HOC_ECO12_ROUTE)/jialing_hoc.routed.log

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
