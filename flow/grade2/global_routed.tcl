# REPAIR ON GLOBAL ROUTES
# As in release 1.2: setup first, then hold with the kit's HB3 and HB4 cells alone. Between them, the cells of
# the paths that still end below the bound take their SLVT twins.

estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose
source $::env(GRADE2_SCRIPTS)/slvt_swap.tcl
unset_dont_use $::env(SLVT_CELLS)
slvt_swap "on global routes"
set_dont_use $::env(SLVT_CELLS)

set_dont_use $::env(HOLD_BARRED_CELLS)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $::env(HOLD_CELLS)
unset_dont_use $::env(HOLD_BARRED_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
source $::env(FLOW_SCRIPTS)/global_routed.tcl
