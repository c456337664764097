source $::env(REC1_SCRIPTS)/clock_tree.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM TAPS APART
# The tree of the 32-lane block is one level shallower than release 1.2's, so seven of the eight SRAM taps meet
# their lead only at the root net, and their buffers stood in one heap beside the root buffer. That heap made the
# worst VSS drop of the block (10.7 mV against 3 mV three microns away, run l32-3). Taps of one driver are therefore
# stacked away from it toward their macros, one every SRAM_TAP_ROWS rows, the nearest macro's first.

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set step [expr {$::env(SRAM_TAP_ROWS) * $row_height}]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[string match *_clock_tap_buffer [$inst getName]]} {
    dict lappend taps [[$inst findITerm A] getNet] $inst
  }
}
dict for {net group} $taps {
  if {[llength $group] < 2} {
    continue
  }
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set ranked {}
  set north 0
  foreach tap $group {
    set load [[$tap findITerm Y] getNet]
    foreach iterm [$load getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
      }
    }
    lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $tap]
    incr north [expr {$y > $driver_y ? 1 : -1}]
  }
  set direction [expr {$north >= 0 ? 1 : -1}]
  set index 0
  foreach entry [lsort -real -index 0 $ranked] {
    incr index
    set tap [lindex $entry 1]
    set master [$tap getMaster]
    $tap setLocation [expr {$driver_x - [$master getWidth] / 2}] \
      [expr {$driver_y + $direction * $index * $step - [$master getHeight] / 2}]
    $tap setPlacementStatus PLACED
  }
  puts "clock tree: [llength $group] SRAM taps of [$net getName] stacked [expr {$direction > 0 ? {north} : {south}}]"
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_cts
