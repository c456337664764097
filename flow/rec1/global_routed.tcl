# REPAIR ON GLOBAL ROUTES
# The stock repair after global routing is off, because it repairs setup and hold in one call. Here setup goes
# first, and hold follows with the kit's HB3 and HB4 hold cells in place of buffers, so that one cell covers what took
# two or three buffers.

estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose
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
