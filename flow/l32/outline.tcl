# The stock floorplan step sizes cells before any step has set the dont-use list.
set_dont_use $::env(DONT_USE_CELLS)

source $::env(L32_SCRIPTS)/spare_lattice.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# SYNTHESIZED AREA
# Each DFFHQN is counted as the SDFH that replaces it after the floorplan.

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
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# SPARE GROUPS
# One group is the cells of SPARE_GROUP and the tie cell that holds their inputs.

set group_area 0.0
foreach name [list {*}$::env(SPARE_GROUP) $::env(SPARE_TIE)] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "outline: no master $name"
  }
  set group_area [expr {$group_area + [master_area $master]}]
}

# L-SHAPED CORE
# The die is W x H with H = ratio W, and the core lies one margin inside the die and outside the notch, so its area
# is (W - 2m)(H - 2m) - WH/4, solved for W. W is then rounded up to two sites and H to two rows, which puts the notch
# corner on the placement grid. The number of spare groups follows the outline, so the sizing is repeated until the
# count no longer changes.

set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set margin $::env(CORE_MARGIN)
set ratio $::env(CORE_ASPECT_RATIO)
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set groups 0
for {set round 0} {$round < 10} {incr round} {
  set spare_area [expr {$groups * $group_area}]
  set core_area [expr {($cell_area + $macro_area + $spare_area) / $utilization}]
  set a [expr {0.75 * $ratio}]
  set b [expr {-2.0 * $margin * (1.0 + $ratio)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set width [expr {ceil($width / (2 * $site_width) - 1e-9) * 2 * $site_width}]
  set height [expr {ceil($ratio * $width / (2 * $row_height) - 1e-9) * 2 * $row_height}]
  set count [llength [spare_lattice $width $height $margin $::env(SPARE_PITCH)]]
  if {$count == $groups} {
    break
  }
  set groups $count
}
if {$count != $groups} {
  error "outline: the spare group count does not settle"
}
set l_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $width * $height / 4.0}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] \
  [expr {$height - $margin}]]
puts [format "outline: cells %.1f um2, macros %.1f um2, %d spare groups of %.3f um2" \
  $cell_area $macro_area $groups $group_area]
puts [format "outline: die %.3f x %.3f um, L-shaped core %.1f um2, starting utilization %.2f%%" \
  $width $height $l_area [expr {100.0 * ($cell_area + $macro_area + $spare_area) / $l_area}]]
