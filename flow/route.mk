# Clock trees and global routing of jialing_hoc, included by the top Makefile after flow.mk

HOC_CTS := $(HOC_BUILD)/cts
HOC_CTS_ODB := $(HOC_CTS)/jialing_hoc.cts.odb
HOC_ROUTE := $(HOC_BUILD)/route
HOC_GRT_ODB := $(HOC_ROUTE)/jialing_hoc.grt.odb

.PHONY: cts global-route

cts: place
	@$(call hoc_openroad_stage,cts,cts.tcl,$(HOC_PLACED_ODB),$(HOC_CTS_ODB))

# Fails on overflow and on any guide above M7, after writing its database and reports.
global-route: cts
	@$(call hoc_openroad_stage,global_route,global_route.tcl,$(HOC_CTS_ODB),$(HOC_GRT_ODB))
