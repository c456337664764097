read_db $::env(ECO_INPUT)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

set new_cells {}
foreach entry [concat $eco_registers $eco_cells] {
  set inst [$block findInst [lindex $entry 0]]
  if {$inst eq "NULL"} {
    error "eco place: [lindex $entry 0] is not in the layout"
  }
  lappend new_cells $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# START POSITIONS
# A new cell starts at the mean position of its drivers and loads. Release 1.0 cells are where they are; new ones
# take the positions of the last round, so the cones settle between their source and target registers in a few
# rounds. Of a net with many loads, the first 24 count.

set position [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set position [$inst getName] [centre $inst]
  }
}

set neighbours [dict create]
foreach inst $new_cells {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend names [[$driver getInst] getName]
      }
      continue
    }
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [incr loads] <= 24} {
        lappend names [[$other getInst] getName]
      }
    }
  }
  dict set neighbours [$inst getName] $names
}

for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  foreach inst $new_cells {
    set name [$inst getName]
    set count 0
    set x 0.0
    set y 0.0
    foreach other [dict get $neighbours $name] {
      if {[dict exists $position $other]} {
        lassign [dict get $position $other] other_x other_y
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set next $name [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
  dict for {name place} $next {
    dict set position $name $place
  }
}

set unplaced {}
foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $position $name]} {
    lappend unplaced $name
    continue
  }
  lassign [dict get $position $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
if {[llength $unplaced] > 0} {
  error "eco place: no position for [llength $unplaced] cells, such as [lindex $unplaced 0]"
}

# LEGALIZATION
# Release 1.0 cells are locked while the new cells take free sites, and get their status back afterwards.

set status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  set placement [$inst getPlacementStatus]
  if {$placement eq "PLACED"} {
    dict set status [$inst getName] $placement
    $inst setPlacementStatus LOCKED
  }
}

set wanted [dict create]
foreach inst $new_cells {
  dict set wanted [$inst getName] [$inst getLocation]
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

set dbu [$block getDbUnitsPerMicron]
set largest 0.0
set total 0.0
foreach inst $new_cells {
  lassign [dict get $wanted [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  set total [expr {$total + $moved}]
  set largest [expr {max($largest, $moved)}]
  puts $report [format "placed %s %.3f %.3f moved %.3f" [$inst getName] [expr {$placed_x / double($dbu)}] \
    [expr {$placed_y / double($dbu)}] $moved]
}
close $report
puts [format "eco place: %d new cells legalized, %.2f um mean and %.2f um largest move from their start" \
  [llength $new_cells] [expr {$total / [llength $new_cells]}] $largest]
write_db $::env(ECO_OUTPUT)
