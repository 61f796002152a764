# Clock trees, routing, fill and the GDS of jialing_hoc, included by the top Makefile after flow.mk

HOC_CTS := $(HOC_BUILD)/cts
HOC_TREE_ODB := $(HOC_CTS)/jialing_hoc.tree.odb
HOC_ORDERED_ODB := $(HOC_CTS)/jialing_hoc.ordered.odb
HOC_CTS_ODB := $(HOC_CTS)/jialing_hoc.cts.odb
HOC_CHAINS := $(HOC_CTS)/jialing_hoc.scan_chains.csv
HOC_SCAN_SCRIPTS := $(wildcard $(HOC_SCRIPTS)/scan_common.tcl)
HOC_ROUTE := $(HOC_BUILD)/route
HOC_GRT_ODB := $(HOC_ROUTE)/jialing_hoc.grt.odb
HOC_DRT_ODB := $(HOC_ROUTE)/jialing_hoc.route.odb
HOC_DRT_SPEF := $(HOC_ROUTE)/jialing_hoc.extracted.spef
HOC_ECO_ODB := $(HOC_ROUTE)/jialing_hoc.eco.odb
HOC_ECO_SPEF := $(HOC_ROUTE)/jialing_hoc.eco_extracted.spef
HOC_HOLD_ODB := $(HOC_ROUTE)/jialing_hoc.hold.odb
HOC_HOLD_SPEF := $(HOC_ROUTE)/jialing_hoc.hold_extracted.spef
HOC_VT_ODB := $(HOC_ROUTE)/jialing_hoc.vt.odb
HOC_RECOVER_ODB := $(HOC_ROUTE)/jialing_hoc.recover.odb
HOC_SLEW_ODB := $(HOC_ROUTE)/jialing_hoc.slew.odb
HOC_FINAL := $(HOC_BUILD)/final
HOC_FINAL_ODB := $(HOC_FINAL)/jialing_hoc.odb
HOC_GDS := $(HOC_FINAL)/jialing_hoc.gds
HOC_FINAL_SPEF := $(HOC_FINAL)/jialing_hoc.extracted.spef

HOC_PLATFORM := $(FLOW_HOME)/platforms/asap7
HOC_LEFS := $(HOC_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(HOC_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(HOC_PLATFORM)/lef/fakeram_256x128.lef $(HOC_PLATFORM)/lef/fakeram_256x64.lef
HOC_CELL_GDS := $(foreach vt,L R SL,$(HOC_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts global-route detail-route eco eco-hold eco-vt vt-recover clock-slew final final-spef gds

# The trees are built on the stitched database. The chains are then put in tree order, and timing
# is repaired with the trees in place, so that the shift paths get hold repair.
cts: scan
	@$(call hoc_openroad_stage,cts,cts.tcl,$(HOC_BUILD)/scan/jialing_hoc.scan.odb,$(HOC_TREE_ODB))
	@$(call hoc_openroad_stage,scan_order,scan_order.tcl,$(HOC_TREE_ODB),$(HOC_ORDERED_ODB),$(HOC_SCAN_SCRIPTS))
	@$(call hoc_openroad_stage,cts_repair,cts_repair.tcl,$(HOC_ORDERED_ODB),$(HOC_CTS_ODB))

# Fails on overflow and on any guide above M7, after writing its database and reports.
global-route: cts
	@$(call hoc_openroad_stage,global_route,global_route.tcl,$(HOC_CTS_ODB),$(HOC_GRT_ODB))

# Fails on a net left without wires. The router's markers are counted in its log.
detail-route: global-route
	@$(call hoc_openroad_stage,detail_route,detail_route.tcl,$(HOC_GRT_ODB),$(HOC_DRT_ODB))

# The last timing misses are repaired on parasitics extracted from the routed wires, and the nets that
# the repair touches are routed again.
eco: detail-route
	@$(call hoc_openroad_stage,extract,extract.tcl,$(HOC_DRT_ODB),$(HOC_DRT_SPEF))
	@$(HOC_STAGE) --name eco --stamp $(HOC_ECO_ODB).stamp --log $(HOC_ROUTE)/jialing_hoc.eco.log \
		--inputs $(HOC_SCRIPTS)/eco.tcl $(HOC_SCRIPTS)/eco_common.tcl $(HOC_COMMON) $(HOC_DRT_ODB) $(HOC_DRT_SPEF) --outputs $(HOC_ECO_ODB) -- \
		env HOC_ROOT=$(HOC_ROOT) HOC_INPUT=$(HOC_DRT_ODB) HOC_SPEF=$(HOC_DRT_SPEF) HOC_OUTPUT=$(HOC_ECO_ODB) \
		$(HOC_OPENROAD) -log $(HOC_ROUTE)/jialing_hoc.eco.openroad.log $(HOC_SCRIPTS)/eco.tcl

# The ECO's own routes are extracted, and hold is repaired again on them, routing only the new
# buffers' nets. Where the router stops with DRT-1231, eco_retry.sh runs the stage again with the
# named nets routed too (as for the clock slew stage).
eco-hold: eco
	@$(call hoc_openroad_stage,eco_extract,extract.tcl,$(HOC_ECO_ODB),$(HOC_ECO_SPEF))
	@$(HOC_STAGE) --name eco_hold --stamp $(HOC_HOLD_ODB).stamp --log $(HOC_ROUTE)/jialing_hoc.hold.log \
		--inputs $(HOC_SCRIPTS)/eco_hold.tcl $(HOC_SCRIPTS)/eco_common.tcl $(HOC_SCRIPTS)/eco_route.tcl $(HOC_COMMON) $(HOC_ECO_ODB) $(HOC_ECO_SPEF) \
		$(HOC_SCRIPTS)/eco_retry.sh --outputs $(HOC_HOLD_ODB) -- \
		$(HOC_SCRIPTS)/eco_retry.sh $(HOC_ROUTE)/jialing_hoc.hold.reroute.txt \
		env HOC_ROOT=$(HOC_ROOT) HOC_INPUT=$(HOC_ECO_ODB) HOC_SPEF=$(HOC_ECO_SPEF) HOC_OUTPUT=$(HOC_HOLD_ODB) \
		$(HOC_OPENROAD) -log $(HOC_ROUTE)/jialing_hoc.hold.openroad.log $(HOC_SCRIPTS)/eco_hold.tcl

# Those routes are extracted, and the cells of paths within a margin take SLVT, which keeps every wire.
eco-vt: eco-hold
	@$(call hoc_openroad_stage,hold_extract,extract.tcl,$(HOC_HOLD_ODB),$(HOC_HOLD_SPEF))
	@$(HOC_STAGE) --name eco_vt --stamp $(HOC_VT_ODB).stamp --log $(HOC_ROUTE)/jialing_hoc.vt.log \
		--inputs $(HOC_SCRIPTS)/eco_vt.tcl $(HOC_COMMON) $(HOC_HOLD_ODB) $(HOC_HOLD_SPEF) --outputs $(HOC_VT_ODB) -- \
		env HOC_ROOT=$(HOC_ROOT) HOC_INPUT=$(HOC_HOLD_ODB) HOC_SPEF=$(HOC_HOLD_SPEF) HOC_OUTPUT=$(HOC_VT_ODB) \
		$(HOC_OPENROAD) -log $(HOC_ROUTE)/jialing_hoc.vt.openroad.log $(HOC_SCRIPTS)/eco_vt.tcl

# Cells with slack to spare then take a slower flavour on the same parasitics, to save leakage.
vt-recover: eco-vt
	@$(HOC_STAGE) --name vt_recover --stamp $(HOC_RECOVER_ODB).stamp --log $(HOC_ROUTE)/jialing_hoc.recover.log \
		--inputs $(HOC_SCRIPTS)/vt_recover.tcl $(HOC_COMMON) $(HOC_VT_ODB) $(HOC_HOLD_SPEF) --outputs $(HOC_RECOVER_ODB) -- \
		env HOC_ROOT=$(HOC_ROOT) HOC_INPUT=$(HOC_VT_ODB) HOC_SPEF=$(HOC_HOLD_SPEF) HOC_OUTPUT=$(HOC_RECOVER_ODB) \
		$(HOC_OPENROAD) -log $(HOC_ROUTE)/jialing_hoc.recover.openroad.log $(HOC_SCRIPTS)/vt_recover.tcl

# Register clock pins over the margin at TT get a stronger clock driver, with only its nets routed again,
# and the core_clk trunk buffers' flavours hold the registers' mean insertion at TT to release 1.2's.
clock-slew: vt-recover
	@$(HOC_STAGE) --name clock_slew --stamp $(HOC_SLEW_ODB).stamp --log $(HOC_ROUTE)/jialing_hoc.slew.log \
		--inputs $(HOC_SCRIPTS)/clock_slew.tcl $(HOC_SCRIPTS)/eco_common.tcl $(HOC_SCRIPTS)/eco_route.tcl $(HOC_COMMON) $(HOC_RECOVER_ODB) $(HOC_HOLD_SPEF) \
		$(HOC_SCRIPTS)/eco_retry.sh --outputs $(HOC_SLEW_ODB) -- \
		$(HOC_SCRIPTS)/eco_retry.sh $(HOC_ROUTE)/jialing_hoc.slew.reroute.txt \
		env HOC_ROOT=$(HOC_ROOT) HOC_INPUT=$(HOC_RECOVER_ODB) HOC_SPEF=$(HOC_HOLD_SPEF) HOC_OUTPUT=$(HOC_SLEW_ODB) \
		$(HOC_OPENROAD) -log $(HOC_ROUTE)/jialing_hoc.slew.openroad.log $(HOC_SCRIPTS)/clock_slew.tcl

final: clock-slew
	@$(call hoc_openroad_stage,final,final.tcl,$(HOC_SLEW_ODB),$(HOC_FINAL_ODB))

# Parasitics of the final layout, for the reports and views that chip integration reads
final-spef: final
	@$(call hoc_openroad_stage,final_extract,extract.tcl,$(HOC_FINAL_ODB),$(HOC_FINAL_SPEF))

# The GDS is streamed from the final DEF with the platform's technology file. The SRAMs have no
# layout in the kit, so they stay empty cells, which sign-off reads as black boxes.
gds: final
	@$(HOC_STAGE) --name gds --stamp $(HOC_GDS).stamp --log $(HOC_FINAL)/gds.log \
		--inputs $(HOC_FINAL)/jialing_hoc.def $(HOC_LEFS) $(HOC_CELL_GDS) --outputs $(HOC_GDS) -- \
		sh -c "python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(HOC_PLATFORM)/KLayout/asap7.lyt \
		--output $(HOC_FINAL)/klayout.lyt --lef-files $(HOC_LEFS) --reference-dir $(HOC_FINAL) && \
		env GDS_ALLOW_EMPTY='fakeram_256x.*' klayout -zz -rd design_name=jialing_hoc \
		-rd in_def=$(HOC_FINAL)/jialing_hoc.def -rd in_files='$(HOC_CELL_GDS)' -rd seal_file= \
		-rd out_file=$(HOC_GDS) -rd tech_file=$(HOC_FINAL)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py"

# Picture of the routed block, drawn as the placed one is
.PHONY: final-image
final-image: final
	env HOC_INPUT=$(HOC_FINAL_ODB) HOC_IMAGE=$(HOC_FINAL)/jialing_hoc_routed.png QT_QPA_PLATFORM=offscreen \
		timeout 900 openroad -no_init -gui $(HOC_SCRIPTS)/place_image.tcl
	env HOC_NO_WIRES=1 HOC_INPUT=$(HOC_FINAL_ODB) HOC_IMAGE=$(HOC_FINAL)/jialing_hoc_spares.png QT_QPA_PLATFORM=offscreen \
		timeout 900 openroad -no_init -gui $(HOC_SCRIPTS)/place_image.tcl
