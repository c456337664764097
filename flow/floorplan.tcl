set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]

# NOTCH
# The north-east quarter of the die belongs to the frequency-offset estimator. Rows stop one core margin short
# of it, as they do at the die edge.

set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set row_end_x [expr {$notch_x - $margin}]
set row_end_y [expr {$notch_y - $margin}]
set notch [list [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts "floorplan: notch $notch um"

# ROWS

set removed 0
set shortened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_end_y || [$box xMax] <= $row_end_x} {
    continue
  }
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set spacing [$row getSpacing]
  set sites [expr {($row_end_x - $x) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
    incr shortened
  } else {
    incr removed
  }
}
puts "floorplan: $shortened rows end at the notch, $removed removed"

# BLOCKAGES
# The notch is closed to cells and to every metal and cut layer, so that no wire, via, pin or strap enters it.

create_blockage -region $notch
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    create_obstruction -region $notch -layer [$layer getName]
  }
}

# BEND CHANNEL
# The upper lanes come down the west edge of the notch and turn east along its south edge, where the first global
# route ran short of horizontal tracks. Soft blockages NOTCH_CHANNEL wide along both edges keep global placement
# off them and leave the tracks to the bend. Legalization and repair may still use those rows.

set channel [expr {round($::env(NOTCH_CHANNEL) * $dbu)}]
set core [$block getCoreArea]
set west_edge [list [expr {$row_end_x - $channel}] $row_end_y $row_end_x [$core yMax]]
set south_edge [list [expr {$row_end_x - $channel}] [expr {$row_end_y - $channel}] [$core xMax] $row_end_y]
foreach box [list $west_edge $south_edge] {
  create_blockage -region [lmap value $box {expr {$value / double($dbu)}}] -soft
}
puts "floorplan: soft blockages $::env(NOTCH_CHANNEL) um wide along the notch"
