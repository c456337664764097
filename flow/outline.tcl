# The stock floorplan step sizes cells before any step has set the dont-use list.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
# Each DFFHQN is counted as the SDFH that replaces it after the floorplan, so that the target holds for the
# design that is placed.

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> suffix]} {
    set twin [$db findMaster SDFH$suffix]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set margin $::env(CORE_MARGIN)
set ratio $::env(CORE_ASPECT_RATIO)
puts [format "outline: cells %.1f um2, macros %.1f um2, target utilization %.1f%%" \
  $cell_area $macro_area $::env(CORE_UTILIZATION_TARGET)]

if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
  puts "outline: DIE_AREA $::env(DIE_AREA) and CORE_AREA $::env(CORE_AREA) as set"
  return
}

# L-SHAPED CORE
# The die is W x H with H = ratio W. The core lies one margin inside the die and inside the notch, so its area is
# (W - 2m)(H - 2m) - WH/4, which is solved for W. W is then rounded up to two sites and H to two rows, which puts
# the notch corner (W/2, H/2) on the placement grid.

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set a [expr {0.75 * $ratio}]
set b [expr {-2.0 * $margin * (1.0 + $ratio)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width [expr {ceil($width / (2 * $site_width) - 1e-9) * 2 * $site_width}]
set height [expr {ceil($ratio * $width / (2 * $row_height) - 1e-9) * 2 * $row_height}]
set l_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $width * $height / 4.0}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] \
  [expr {$height - $margin}]]
puts [format "outline: die %.3f x %.3f um, L-shaped core %.1f um2, starting utilization %.2f%%" \
  $width $height $l_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
