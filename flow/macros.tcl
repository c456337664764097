set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set strip [expr {round($::env(MACRO_EAST_STRIP) * $dbu)}]

# SRAMS IN LANE ORDER
# Instance k holds bits 46k to 46k+45 of the packed data lanes, so sorting the names by their index gives lane
# order.

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
set count [llength $srams]
if {$count == 0} {
  error "macros: no instance of $::env(SRAM_MASTER)"
}
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [$master getWidth]
set sram_height [$master getHeight]

# GRID
# x steps by the site from the core's corner. y steps by 1.08 um (four rows) from the die's corner. Every M4 pin
# of the macro lies on an M4 track at multiples of 2.16 um as placed, and at the odd multiples of 1.08 um when
# the macro is flipped top to bottom, which keeps it on the tracks there too.

set site_width [[lindex [$block getRows] 0] getSpacing]
set y_step [expr {round(1.08 * $dbu)}]

# COLUMNS
# Even k go to the west column with their pins facing west, odd k to the east column facing east, each macro
# at the height of its lanes. A strip of MACRO_EAST_STRIP stays between the east column and the notch for the
# read and write registers of that column, and MACRO_CHANNEL separates the columns. Neighbours in lane order
# stand one step apart, so each column has a pitch of two steps, and the stack is centred on the core.

set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set east_x [expr {$notch_x - $margin - $strip - $sram_width}]
set east_x [expr {[$core xMin] + (($east_x - [$core xMin]) / $site_width) * $site_width}]
set west_x [expr {$east_x - $channel - $sram_width}]
set west_x [expr {[$core xMin] + (($west_x - [$core xMin]) / $site_width) * $site_width}]

set bottom [expr {(([$core yMin] + $y_step - 1) / $y_step) * $y_step}]
set span [expr {[$core yMax] - $sram_height - $bottom}]
set step [expr {($span / ($count - 1) / $y_step) * $y_step}]
set gap [expr {2 * $step - $sram_height}]
if {$gap < $channel} {
  error "macros: [expr {$gap / double($dbu)}] um between macros of one column, less than MACRO_CHANNEL"
}
set bottom [expr {$bottom + (($span - ($count - 1) * $step) / 2 / $y_step) * $y_step}]

for {set k 0} {$k < $count} {incr k} {
  set y [expr {$bottom + $k * $step}]
  set flipped [expr {($y / $y_step) % 2}]
  if {$k % 2 == 0} {
    set x $west_x
    set orient [expr {$flipped ? "MX" : "R0"}]
  } else {
    set x $east_x
    set orient [expr {$flipped ? "R180" : "MY"}]
  }
  set name [lindex $srams $k]
  place_macro -macro_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "macros: %s at (%.3f, %.3f) %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    $orient]
}
