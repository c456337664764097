# SUPPLY
# Every cell is joined to the supplies, and each supply net must then reach every supply pin of the floorplan,
# the SRAMs included.

global_connect
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_def $::env(RESULTS_DIR)/2_floorplan.def
