source $::env(L32_SCRIPTS)/spare_lattice.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# First pin of the master with the given signal type (CLOCK) or direction (OUTPUT)
proc pin_of {master type} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq $type || [$mterm getIoType] eq $type} {
      return [$mterm getName]
    }
  }
  return ""
}

# Index at which the running width of the cells first reaches half their total
proc half_point {cells} {
  set total [tcl::mathop::+ {*}[lmap cell $cells {[lindex $cell 1] getWidth}]]
  set run 0
  set index 0
  foreach cell $cells {
    incr run [[lindex $cell 1] getWidth]
    incr index
    if {2 * $run >= $total} {
      break
    }
  }
  return $index
}

# GROUP MEMBERS
# A cell is named after its master's function (nand2, aoi22), numbered where the group holds that master more than
# once. The scan flop is the one with a clock pin, and the tie cell goes to the middle of the group.

set functions {}
foreach name $::env(SPARE_GROUP) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  if {[pin_of $master CLOCK] ne ""} {
    set function flop
  } elseif {![regexp {^([A-Z]+[0-9]*)x} $name -> function]} {
    error "spare cells: no function in the master name $name"
  }
  lappend functions [string tolower $function]
}
set members {}
set position 0
foreach name $::env(SPARE_GROUP) function $functions {
  set role $function
  if {[llength [lsearch -all $functions $function]] > 1} {
    append role _[llength [lsearch -all [lrange $functions 0 [expr {$position - 1}]] $function]]
  }
  lappend members [list $role [$db findMaster $name]]
  incr position
}

set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  error "spare cells: no master $::env(SPARE_TIE)"
}
set tie_pin [pin_of $tie_master OUTPUT]
set members [linsert $members [half_point $members] [list tie $tie_master]]
set group_width 0
set group_area 0.0
foreach member $members {
  set master [lindex $member 1]
  incr group_width [$master getWidth]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Two rows split the group at half its width, the first part in the lower row
set split [half_point $members]
set lower_width [tcl::mathop::+ {*}[lmap member [lrange $members 0 [expr {$split - 1}]] {
  [lindex $member 1] getWidth
}]]
set upper_width [expr {$group_width - $lower_width}]
set pair_width [expr {max($lower_width, $upper_width)}]

# ROW LINES
# Rows that share a height are one line, keyed by y. A group split over two rows needs both on one site grid.

set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_left [[$block getCoreArea] xMin]
array unset ::spare_free
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box xMin] - $core_left) % $site_width != 0} {
    error "spare cells: row [$row getName] is off the site grid of the core"
  }
  lappend line_rows([$box yMin]) [list [$box xMin] [$box xMax]]
  set orient([$box yMin]) [$row getOrient]
}
set lines [lsort -integer [array names line_rows]]

# OBSTACLES
# Cells already placed (taps, end caps, macros), their halos and every placement blockage. The soft blockages along
# the notch are avoided as well, so that the bend keeps its tracks.

set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set base [lindex $lines 0]
foreach obstacle $obstacles {
  lassign $obstacle left bottom right top
  for {set y [expr {$base + (($bottom - $base) / $row_height) * $row_height}]} {$y < $top} {incr y $row_height} {
    if {[info exists line_rows($y)] && $y + $row_height > $bottom} {
      lappend taken($y) [list $left $right]
    }
  }
}

# FREE SPANS
# Each span is cut back to whole sites.

foreach y $lines {
  set free {}
  set spans [expr {[info exists taken($y)] ? [lsort -integer -index 0 $taken($y)] : {}}]
  foreach row [lsort -integer -index 0 $line_rows($y)] {
    lassign $row start end
    set x $start
    foreach span $spans {
      lassign $span left right
      if {$right <= $x || $left >= $end} {
        continue
      }
      set left [expr {$start + (($left - $start) / $site_width) * $site_width}]
      if {$left > $x} {
        lappend free [list $x $left]
      }
      set x [expr {max($x, $start + (($right - $start + $site_width - 1) / $site_width) * $site_width)}]
    }
    if {$x < $end} {
      lappend free [list $x $end]
    }
  }
  set ::spare_free($y) $free
}

# Left edge on the site grid between first and last that comes nearest to ideal
proc nearest_edge {first last ideal} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSpacing]
  set x [expr {$first + round(($ideal - $first) / double($site)) * $site}]
  return [expr {min(max($x, $first), $last)}]
}

proc take {y left right} {
  set kept {}
  foreach span $::spare_free($y) {
    lassign $span start end
    if {$right <= $start || $left >= $end} {
      lappend kept $span
      continue
    }
    if {$left > $start} {
      lappend kept [list $start $left]
    }
    if {$right < $end} {
      lappend kept [list $right $end]
    }
  }
  set ::spare_free($y) $kept
}

proc place_run {cells x y orient} {
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  return $x
}

# CLOCK AND SCAN ENABLE
# The spare flop joins the free-running clock net that most registers hang on before the tree is built, and the tree
# builder then gives it a leaf beside its neighbours. Nets behind a clock gate are passed over.

set clock_loads [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pin [pin_of $master CLOCK]
  if {$pin eq "" || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict incr clock_loads [$net getName]
}
if {[dict size $clock_loads] == 0} {
  error "spare cells: no register hangs on a free-running clock net"
}
set clock_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_loads] 0]]
set scan_enable [[$block findBTerm scan_en] getNet]

# GROUPS
# One group at each lattice point, on the free sites whose centre comes nearest to the point in Manhattan
# distance. Two rows are taken only where they come nearer by more than a row height.

# The placement steps clear CORE_MARGIN. The margin is read off the core's corner instead.
set die [$block getDieArea]
set margin [expr {([[$block getCoreArea] xMin] - [$die xMin]) / double($dbu)}]
set points [spare_lattice [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $margin \
  $::env(SPARE_PITCH)]

set group 0
set cells 0
set farthest 0.0
set protected {}
foreach point $points {
  lassign $point point_x point_y
  set point_x [expr {$point_x * $dbu}]
  set point_y [expr {$point_y * $dbu}]

  set best {}
  set best_cost Inf
  foreach y $lines {
    set offset_y [expr {abs($y + $row_height / 2.0 - $point_y)}]
    if {$offset_y >= $best_cost} {
      continue
    }
    foreach span $::spare_free($y) {
      lassign $span start end
      if {$end - $start < $group_width} {
        continue
      }
      set x [nearest_edge $start [expr {$end - $group_width}] [expr {$point_x - $group_width / 2.0}]]
      set cost [expr {abs($x + $group_width / 2.0 - $point_x) + $offset_y}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list 1 $x $y]
      }
    }
  }
  foreach y $lines {
    set upper [expr {$y + $row_height}]
    set offset_y [expr {abs($upper - $point_y) + $row_height}]
    if {![info exists ::spare_free($upper)] || $offset_y >= $best_cost} {
      continue
    }
    foreach lower_span $::spare_free($y) {
      foreach upper_span $::spare_free($upper) {
        set first [expr {max([lindex $lower_span 0], [lindex $upper_span 0])}]
        set last [expr {min([lindex $lower_span 1] - $lower_width, [lindex $upper_span 1] - $upper_width)}]
        if {$last < $first} {
          continue
        }
        set x [nearest_edge $first $last [expr {$point_x - $pair_width / 2.0}]]
        set cost [expr {abs($x + $pair_width / 2.0 - $point_x) + $offset_y}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list 2 $x $y]
        }
      }
    }
  }
  if {$best eq ""} {
    error "spare cells: no free sites for group $group"
  }

  set insts {}
  foreach member $members {
    lassign $member role master
    lappend insts [odb::dbInst_create $block $master "${prefix}${group}_$role"]
  }
  lassign $best rows x y
  if {$rows == 1} {
    take $y $x [place_run $insts $x $y $orient($y)]
  } else {
    set upper [expr {$y + $row_height}]
    take $y $x [place_run [lrange $insts 0 [expr {$split - 1}]] $x $y $orient($y)]
    take $upper $x [place_run [lrange $insts $split end] $x $upper $orient($upper)]
  }

  set left [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] xMin}]]
  set right [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] yMin}]]
  set top [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] yMax}]]
  set offset [expr {(abs(($left + $right) / 2.0 - $point_x) + abs(($bottom + $top) / 2.0 - $point_y)) / $dbu}]
  set farthest [expr {max($farthest, $offset)}]

  # TIES
  # Every logic input, the flop's D included, is held by the group's tie cell. SI and QN are left to the chain
  # stitch, which takes every scan flop by location.

  set tie_net [odb::dbNet_create $block "${prefix}${group}_low"]
  foreach inst $insts {
    set master [$inst getMaster]
    if {$master eq $tie_master} {
      [$inst findITerm $tie_pin] connect $tie_net
      lappend protected $inst
    } elseif {[pin_of $master CLOCK] ne ""} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm [pin_of $master CLOCK]] connect $clock_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend protected $inst
    }
  }
  $tie_net setDoNotTouch 1

  incr cells [llength $insts]
  incr group
}

# REPAIR AND SWEEPS
# The combinational spares, the ties and the tie nets are kept from repair and buffer removal. The flops stay
# free, because the chain stitch and the tree builder must reconnect their SI and CLK pins, which a dont_touch
# instance refuses.

foreach inst $protected {
  $inst setDoNotTouch 1
}
global_connect

puts [format "spare cells: %d groups, %d cells, %.1f um2, farthest group %.2f um from its lattice point, clock %s" \
  $group $cells [expr {$group * $group_area}] $farthest [$clock_net getName]]

# The starting utilization is measured on the floorplan with the spares in.
write_def $::env(RESULTS_DIR)/3_0_spares.def
