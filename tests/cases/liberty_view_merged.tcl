# A Liberty view of jialing_hoc written the wrong way, with all three corners loaded in one openroad run.
# make liberty-check-merged checks it at its own corner, where check_liberty_views must fail.
source $::env(HOC_ROOT)/flow/scripts/common.tcl

set corner $::env(HOC_CORNER)
set hoc_corners {slow typical fast}
source $hoc_platform/liberty_suppressions.tcl
hoc_read_libraries
read_db $::env(HOC_INPUT)

set ::clock_tree_built 1
hoc_read_sdc $::env(HOC_SDC)
set_propagated_clock [all_clocks]
foreach scene $hoc_corners {
  read_spef -corner $scene $::env(HOC_SPEF)
}

set scene [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -scene $scene -library_name jialing_hoc_$corner -cell_name jialing_hoc $::env(HOC_OUTPUT)
