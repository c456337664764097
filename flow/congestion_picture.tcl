# CONGESTION MAP
# Run in the GUI build of openroad, offscreen, with DEF_FILE, IMAGE_FILE, IMAGE_WIDTH, PLATFORM_DIR and SRAM_MASTER
# set, and the routing layers as in the flow's settings. The heat map needs a global route in the session, so the
# design as the router left it after global routing is routed again here, with the platform's layer adjustment.
# The overflow figures of record stay those of the flow's log.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $platform/lef/$::env(SRAM_MASTER).lef
read_def $::env(DEF_FILE)

source $platform/fastroute.tcl
global_route -allow_congestion

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
