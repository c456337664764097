set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set margin [expr {[$core xMin] - [$die xMin]}]
set row [lindex [$block getRows] 0]
set site_width [$row getSpacing]
set row_height [[$row getSite] getHeight]

# LEGAL MACROS
# Every macro must stand fixed on the placement grid, inside the core and clear of the notch and of the other
# macros. The notch reaches one core margin past the die's centre lines, where the rows end.

set notch_x [expr {([$die xMin] + [$die xMax]) / 2 - $margin}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2 - $margin}]
set faults {}
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "$name is turned to [$inst getOrient]"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend faults "$name is off the placement grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    lappend faults "$name is outside the core"
  }
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    lappend faults "$name is in the notch"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $faults] > 0} {
  error "macros: [llength $faults] faults\n[join $faults \n]"
}
puts "macros: [llength $macros] macros are legal"
