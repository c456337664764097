source $::env(FLOW_SCRIPTS)/timing_report.tcl

report_stage_timing 5_1_grt

# The picture of the congestion map is drawn from this DEF.
write_def $::env(RESULTS_DIR)/5_1_grt.def
