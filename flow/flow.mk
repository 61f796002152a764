# Implementation flow of jialing_hoc through placement, included by the top Makefile

HOC_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
HOC_ROOT := $(abspath $(HOC_FLOW_DIR)/..)
HOC_BUILD := $(HOC_ROOT)/build
HOC_THREADS := 8
HOC_SCRIPTS := $(HOC_FLOW_DIR)/scripts
HOC_STAGE := python3 $(HOC_FLOW_DIR)/stage.py
HOC_OPENROAD := openroad -exit -no_init -threads $(HOC_THREADS)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# sources: design.json, or HOC_RTL given on the command line
HOC_RTL ?= $(if $(wildcard $(HOC_ROOT)/design.json),$(addprefix $(HOC_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(HOC_ROOT)/design.json'))['files']))")))
HOC_SDC := $(HOC_ROOT)/constraints/jialing_hoc_func.sdc
HOC_SHIFT_SDC := $(HOC_ROOT)/constraints/jialing_hoc_shift.sdc

# Synthesis through ORFS. The SDC is not an input of it, since the ABC period is set in config.mk.
HOC_ORFS_WORK := $(HOC_BUILD)/flow/orfs
HOC_ORFS_RESULTS := $(HOC_ORFS_WORK)/results/asap7/jialing_hoc/base
HOC_ORFS_REPORTS := $(HOC_ORFS_WORK)/reports/asap7/jialing_hoc/base
HOC_SYNTH := $(HOC_BUILD)/synth
HOC_NETLIST := $(HOC_SYNTH)/jialing_hoc.v
HOC_SYNTH_ODB := $(HOC_SYNTH)/jialing_hoc.synth.odb

# The platform sets DONT_USE_CELLS itself, so our list only holds on the command line. DFFHQx4 has no
# scan twin, which keeps every flop a DFFHQN that the scan step can swap.
HOC_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

HOC_ORFS_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(HOC_FLOW_DIR)/config.mk \
	WORK_HOME=$(HOC_ORFS_WORK) NUM_CORES=$(HOC_THREADS) DONT_USE_CELLS='$(HOC_DONT_USE)' \
	VERILOG_FILES='$(HOC_RTL)'

# stage databases
HOC_FLOORPLAN := $(HOC_BUILD)/floorplan
HOC_PLACE := $(HOC_BUILD)/place
HOC_COMMON := $(HOC_SCRIPTS)/common.tcl $(HOC_SCRIPTS)/checks.tcl $(HOC_SDC)
HOC_PLACED_ODB := $(HOC_PLACE)/jialing_hoc.placed.odb

# name, script, input database, output database, further inputs
define hoc_openroad_stage
	$(HOC_STAGE) --name $(1) --stamp $(4).stamp --log $(basename $(4)).log \
		--inputs $(HOC_SCRIPTS)/$(2) $(HOC_COMMON) $(3) $(5) --outputs $(4) -- \
		env HOC_ROOT=$(HOC_ROOT) HOC_INPUT=$(3) HOC_OUTPUT=$(4) \
		$(HOC_OPENROAD) -log $(basename $(4)).openroad.log $(HOC_SCRIPTS)/$(2)
endef

.PHONY: synth floorplan global-place spares place place-report early check-floorplan

synth:
	@test -n "$(strip $(HOC_RTL))" || { echo "synth: no design.json and no HOC_RTL"; exit 1; }
	@$(HOC_STAGE) --name synth --stamp $(HOC_SYNTH)/synth.stamp --log $(HOC_SYNTH)/synth.log \
		--inputs $(HOC_RTL) $(HOC_FLOW_DIR)/config.mk $(HOC_SCRIPTS)/synth_names.tcl --outputs $(HOC_NETLIST) $(HOC_SYNTH_ODB) -- \
		sh -c "$(HOC_ORFS_MAKE) clean_synth && $(HOC_ORFS_MAKE) synth && \
		cp $(HOC_ORFS_RESULTS)/1_2_yosys.v $(HOC_NETLIST) && \
		cp $(HOC_ORFS_RESULTS)/1_synth.odb $(HOC_SYNTH_ODB) && \
		cp $(HOC_ORFS_REPORTS)/synth_stat.txt $(HOC_SYNTH)/synth_stat.txt"
	@grep -E "Chip area|cells$$" $(HOC_SYNTH)/synth_stat.txt | tail -2

floorplan: synth
	@$(call hoc_openroad_stage,floorplan,floorplan.tcl,$(HOC_SYNTH_ODB),$(HOC_FLOORPLAN)/2_1_floorplan.odb)
	@$(call hoc_openroad_stage,macro_place,macro_place.tcl,$(HOC_FLOORPLAN)/2_1_floorplan.odb,$(HOC_FLOORPLAN)/2_2_macro_place.odb)
	@$(call hoc_openroad_stage,pin_place,pin_place.tcl,$(HOC_FLOORPLAN)/2_2_macro_place.odb,$(HOC_FLOORPLAN)/2_3_pin_place.odb)
	@$(call hoc_openroad_stage,tapcell,tapcell.tcl,$(HOC_FLOORPLAN)/2_3_pin_place.odb,$(HOC_FLOORPLAN)/2_4_tapcell.odb)
	@$(call hoc_openroad_stage,pdn,pdn.tcl,$(HOC_FLOORPLAN)/2_4_tapcell.odb,$(HOC_FLOORPLAN)/2_5_pdn.odb)
	@$(call hoc_openroad_stage,scan_swap,scan_swap.tcl,$(HOC_FLOORPLAN)/2_5_pdn.odb,$(HOC_FLOORPLAN)/2_6_scan_swap.odb)

# The shift constraints are read on their own, and global placement reads the functional ones. Both fail on unconstrained endpoints and SDC names that match nothing, and global placement on
# illegal macros and unconnected supply pins as well.
global-place: floorplan
	@$(HOC_STAGE) --name shift_constraints --stamp $(HOC_PLACE)/shift_constraints.txt.stamp \
		--log $(HOC_PLACE)/shift_constraints.log --inputs $(HOC_SCRIPTS)/check_constraints.tcl $(HOC_COMMON) \
		$(HOC_SHIFT_SDC) $(HOC_FLOORPLAN)/2_6_scan_swap.odb --outputs $(HOC_PLACE)/shift_constraints.txt -- \
		env HOC_ROOT=$(HOC_ROOT) HOC_SDC=$(HOC_SHIFT_SDC) HOC_INPUT=$(HOC_FLOORPLAN)/2_6_scan_swap.odb \
		HOC_OUTPUT=$(HOC_PLACE)/shift_constraints.txt $(HOC_OPENROAD) $(HOC_SCRIPTS)/check_constraints.tcl
	@$(call hoc_openroad_stage,global_place,global_place.tcl,$(HOC_FLOORPLAN)/2_6_scan_swap.odb,$(HOC_PLACE)/3_1_global_place.odb)

# Spare islands join right after global placement, so that detailed placement, the trees, the repairs
# and the router all see them. Their plan is what the spare check compares the final layout with.
HOC_SPARES_ODB := $(HOC_PLACE)/3_1_spares.odb
HOC_SPARE_PLAN := $(HOC_PLACE)/jialing_hoc.spares_plan.csv
spares: global-place
	@$(HOC_STAGE) --name spares --stamp $(HOC_SPARES_ODB).stamp --log $(HOC_PLACE)/3_1_spares.log \
		--inputs $(HOC_SCRIPTS)/spares.tcl $(HOC_SCRIPTS)/scan_common.tcl $(HOC_COMMON) $(HOC_PLACE)/3_1_global_place.odb \
		--outputs $(HOC_SPARES_ODB) $(HOC_SPARE_PLAN) -- \
		env HOC_ROOT=$(HOC_ROOT) HOC_INPUT=$(HOC_PLACE)/3_1_global_place.odb HOC_OUTPUT=$(HOC_SPARES_ODB) \
		HOC_SPARE_PLAN=$(HOC_SPARE_PLAN) $(HOC_OPENROAD) -log $(HOC_PLACE)/3_1_spares.openroad.log \
		$(HOC_SCRIPTS)/spares.tcl

place: spares
	@$(call hoc_openroad_stage,repair_design,repair_design.tcl,$(HOC_SPARES_ODB),$(HOC_PLACE)/3_2_repair_design.odb)
	@$(call hoc_openroad_stage,detail_place,detail_place.tcl,$(HOC_PLACE)/3_2_repair_design.odb,$(HOC_PLACE)/3_3_detail_place.odb)
	@$(call hoc_openroad_stage,repair_timing,repair_timing.tcl,$(HOC_PLACE)/3_3_detail_place.odb,$(HOC_PLACED_ODB))

# The picture comes from the GUI on Qt's offscreen platform, so no display is needed.
place-report: place
	@$(HOC_STAGE) --name place_report --stamp $(HOC_PLACE)/reports/stamp --log $(HOC_PLACE)/reports/place_report.log \
		--inputs $(HOC_SCRIPTS)/place_report.tcl $(HOC_SCRIPTS)/place_image.tcl $(HOC_COMMON) $(HOC_PLACED_ODB) \
		--outputs $(HOC_PLACE)/reports/summary.txt $(HOC_PLACE)/jialing_hoc_placed.png -- \
		sh -c "env HOC_ROOT=$(HOC_ROOT) HOC_INPUT=$(HOC_PLACED_ODB) HOC_REPORTS=$(HOC_PLACE)/reports \
		$(HOC_OPENROAD) $(HOC_SCRIPTS)/place_report.tcl && \
		env HOC_INPUT=$(HOC_PLACED_ODB) HOC_IMAGE=$(HOC_PLACE)/jialing_hoc_placed.png QT_QPA_PLATFORM=offscreen \
		timeout 600 openroad -no_init -gui $(HOC_SCRIPTS)/place_image.tcl"
	@cat $(HOC_PLACE)/reports/summary.txt

HOC_EARLY_ODB ?= $(HOC_PLACED_ODB)
early: place
	@test -f $(HOC_ROOT)/signoff/jialing_hoc.toml || { echo "early: signoff/jialing_hoc.toml is missing"; exit 1; }
	cd $(HOC_ROOT) && signoff run signoff/jialing_hoc.toml -j $(HOC_THREADS) --early $(HOC_EARLY_ODB) --out build/signoff_early

check-floorplan: place
	cd $(HOC_ROOT) && env HOC_ROOT=$(HOC_ROOT) $(HOC_OPENROAD) -log $(HOC_BUILD)/flow/check_floorplan.log \
		$(HOC_ROOT)/scripts/check_floorplan.tcl
