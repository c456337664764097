# Points of the spare-cell lattice over the L-shaped core of a die W x H (um) with the given core margin. Each of the
# L's two rectangles (the west half at full height and the east half below the notch) gets rows at most pitch apart,
# from its south edge to its north edge, with points 2 x pitch apart along a row and every other row shifted by
# pitch. A point then lies within about pitch of Manhattan distance of any place in the rectangle. The two
# rectangles share the corner on the south edge below the notch, which is taken once.
proc spare_lattice {width height margin pitch} {
  set notch_x [expr {$width / 2 - $margin}]
  set notch_y [expr {$height / 2 - $margin}]
  set points {}
  set taken [dict create]
  foreach {left right bottom top} [list $margin $notch_x $margin [expr {$height - $margin}] \
                                        $notch_x [expr {$width - $margin}] $margin $notch_y] {
    set rows [expr {int(ceil(($top - $bottom) / $pitch - 1e-9))}]
    set row_pitch [expr {($top - $bottom) / $rows}]
    for {set row 0} {$row <= $rows} {incr row} {
      set y [expr {$bottom + $row * $row_pitch}]
      for {set x [expr {$left + ($row % 2) * $pitch}]} {$x < $right + $pitch - 1e-6} \
          {set x [expr {$x + 2 * $pitch}]} {
        set point [list [expr {min($x, $right)}] $y]
        set key [format "%.3f %.3f" {*}$point]
        if {![dict exists $taken $key]} {
          dict set taken $key 1
          lappend points $point
        }
      }
    }
  }
  return $points
}
