set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set margin $::env(CORE_MARGIN)
set lanes [expr {[llength [get_ports in_data*]] / 12}]
set half [expr {$lanes / 2}]

proc lane_bits {bus lane} {
  set bits {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend bits "$bus\[[expr {12 * $lane + $bit}]\]"
  }
  return $bits
}

# Pins of one edge are spread evenly from south to north, and turn between the two horizontal pin layers, so
# that pins of one layer stand two places apart.
proc place_column {pins x bottom top} {
  set layers $::env(PIN_EDGE_LAYERS)
  set step [expr {($top - $bottom) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set y [expr {$bottom + ($index + 0.5) * $step}]
    place_pin -pin_name $pin -layer [lindex $layers [expr {$index % [llength $layers]}]] \
      -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# WEST EDGE
# The equalizer bus enters in lane order over the full height. The control pins sit between lanes H-1 and H,
# level with the phase logic, and rst_n stands next to in_ready for their port-to-port path.

set west {}
for {set lane 0} {$lane < $half} {incr lane} {
  lappend west {*}[lane_bits in_data $lane]
}
lappend west in_valid in_mark in_sof rst_n in_ready
for {set lane $half} {$lane < $lanes} {incr lane} {
  lappend west {*}[lane_bits in_data $lane]
}
place_column $west 0 $margin [expr {$height - $margin}]

# EAST EDGE
# The demapper bus leaves below the notch in the same order.

set east {}
for {set lane 0} {$lane < $half} {incr lane} {
  lappend east {*}[lane_bits out_data $lane]
}
lappend east out_valid out_mark out_sof
for {set lane $half} {$lane < $lanes} {incr lane} {
  lappend east {*}[lane_bits out_data $lane]
}
place_column $east $width $margin [expr {$height / 2 - $margin}]

# SOUTH EDGE
# Chain i is stitched in the i-th of equal shares of the L-shaped core from west to east, so its ends sit at the
# middle of that share. The west half holds two thirds of the core, which gives these positions.

set chains [llength [get_ports scan_in*]]
set layer $::env(PIN_SOUTH_LAYER)
set west_width [expr {$width / 2 - $margin}]
set east_width [expr {$width / 2 - $margin}]
set west_height [expr {$height - 2 * $margin}]
set east_height [expr {$height / 2 - 2 * $margin}]
set west_area [expr {$west_width * $west_height}]
set share [expr {($west_area + $east_width * $east_height) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set area [expr {($chain + 0.5) * $share}]
  if {$area <= $west_area} {
    set x [expr {$margin + $area / $west_height}]
  } else {
    set x [expr {$width / 2 + ($area - $west_area) / $east_height}]
  }
  place_pin -pin_name "scan_in\[$chain\]" -layer $layer -location [list [expr {$x - 0.5}] 0] \
    -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $layer -location [list [expr {$x + 0.5}] 0] \
    -force_to_die_boundary
}

# The clock and test control pins stand together on the boundary between two chain shares that lies nearest
# the centroid of the core (x = 5W/12).
set share_width [expr {$share / $west_height}]
set boundary [expr {$margin + round((5.0 * $width / 12 - $margin) / $share_width) * $share_width}]
set index 0
foreach pin {scan_mode clk scan_clk scan_en} {
  place_pin -pin_name $pin -layer $layer -location [list [expr {$boundary + 0.6 * ($index - 1.5)}] 0] \
    -force_to_die_boundary
  incr index
}
