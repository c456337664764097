# LAYOUT PICTURE
# Run in the GUI build of openroad, offscreen, with DEF_FILE, IMAGE_FILE and IMAGE_WIDTH set.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $platform/lef/$::env(SRAM_MASTER).lef
read_def $::env(DEF_FILE)

# Cells, the SRAMs with their M4 pins, the M7 straps and the port pins. Signal wires are left out, because at this
# scale they would cover everything else.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# The placement picture adds the density map.
if {[info exists ::env(DENSITY_MAP)] && $::env(DENSITY_MAP)} {
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
# The picture of an ECO marks the patch's cells, which MARK_CELLS names by patterns.
if {[info exists ::env(MARK_CELLS)]} {
  foreach pattern $::env(MARK_CELLS) {
    select -type Inst -name $pattern -highlight 0
  }
}

# Offscreen the view has no size of its own, so the die is given as the area, or IMAGE_AREA (um) for a detail.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
if {[info exists ::env(IMAGE_AREA)]} {
  set area $::env(IMAGE_AREA)
}
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
