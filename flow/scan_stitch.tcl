set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

# FIRST PLACEMENT
# Every pin is fixed by the floorplan, so the stock step leaves the cells unplaced. The chains are stitched on a
# plain placement made here, and the timing-driven placement that follows starts afresh with the chains in
# the netlist.

global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders cells in columns of about four microns, up the first column, down the next and so on, ending at the
# south edge when the number of columns is even.
proc serpentine {cells} {
  if {[llength $cells] == 0} {
    return {}
  }
  set xs [lmap cell $cells {lindex $cell 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set columns [expr {2 * max(1, round(($right - $left) / (8.0 * $dbu)))}]
  set column_width [expr {max(1.0, double($right - $left + 1) / $columns)}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach cell $cells {
      if {int(([lindex $cell 1] - $left) / $column_width) == $column} {
        lappend members $cell
      }
    }
    if {$column % 2 == 0} {
      lappend order {*}[lsort -integer -index 2 $members]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 2 $members]
    }
  }
  return $order
}

# CHAINS BY LOCATION
# The scan flops are cut from west to east into SCAN_CHAINS shares of equal count, one chain a share, which keeps
# each chain next to its own scan_in and scan_out pins on the south edge.

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set longest [expr {($total + $chains - 1) / $chains}]
if {$longest > $::env(SCAN_CHAIN_LIMIT)} {
  error "scan: $total flops need chains of $longest, over SCAN_CHAIN_LIMIT"
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Removes the buffers and tie cells that drove a net that has lost its last load.
proc sweep {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0 && [$net getITermCount] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] > 1} {
      break
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
}

set first 0
set chain_cells {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $total / $chains}]
  set cells [serpentine [lrange $flops $first [expr {$last - 1}]]]
  lappend chain_cells $cells
  set first $last

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach cell $cells {
    set flop [lindex $cell 0]
    [$flop findITerm SI] connect $previous
    set previous [output_net [$flop findITerm QN] "[$flop getName]_scan_out"]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  sweep $tie
  puts "scan: chain $chain has [llength $cells] flops"
}

# SCAN ENABLE TREE
# The loads of scan_en (every SE pin, clock gates included) are found through any buffers before them, and get
# a tree of their own: one trunk buffer for each chain's share, and leaf buffers of SCAN_ENABLE_FANOUT loads
# each along the chain order. The buffers are kept from later repairs, which would otherwise remove them.

set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx8_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

set loads {}
set buffers {}
set nets [list $scan_enable]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lappend nets [[$inst getFirstOutput] getNet]
    } else {
      lappend loads $iterm
    }
  }
}
foreach buffer $buffers {
  set output [[$buffer getFirstOutput] getNet]
  odb::dbInst_destroy $buffer
  if {$output ne $scan_enable} {
    odb::dbNet_destroy $output
  }
}
foreach iterm $loads {
  $iterm disconnect
}

# Each chain's share holds the SE pins of its flops in chain order. Clock gates join the share whose x range
# holds them.
set shares {}
set lower_bounds {}
foreach cells $chain_cells {
  lappend shares [lmap cell $cells {list [[lindex $cell 0] findITerm SE] {*}[lrange $cell 1 2]}]
  lappend lower_bounds [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 1}]]
}
foreach iterm $loads {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set chain 0
  for {set index 1} {$index < $chains} {incr index} {
    if {$x >= [lindex $lower_bounds $index]} {
      set chain $index
    }
  }
  set members [lindex $shares $chain]
  lappend members [list $iterm $x $y]
  lset shares $chain $members
}

proc place_buffer {master name x y input output} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

set fanout $::env(SCAN_ENABLE_FANOUT)
set tree {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $shares $chain]
  set trunk_net [odb::dbNet_create $block "scan_en_trunk_$chain"]
  set leaf_xs {}
  set leaf_ys {}
  for {set start 0} {$start < [llength $members]} {incr start $fanout} {
    set group [lrange $members $start [expr {$start + $fanout - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group])}]
    set leaf [expr {$start / $fanout}]
    set leaf_net [odb::dbNet_create $block "scan_en_leaf_${chain}_$leaf"]
    lappend tree [place_buffer $leaf_master "scan_en_leaf_buffer_${chain}_$leaf" $x $y $trunk_net $leaf_net]
    foreach member $group {
      [lindex $member 0] connect $leaf_net
    }
    lappend leaf_xs $x
    lappend leaf_ys $y
  }
  set x [expr {round([tcl::mathop::+ {*}$leaf_xs] / [llength $leaf_xs])}]
  set y [expr {round([tcl::mathop::+ {*}$leaf_ys] / [llength $leaf_ys])}]
  lappend tree [place_buffer $trunk_master "scan_en_trunk_buffer_$chain" $x $y $scan_enable $trunk_net]
}
foreach buffer $tree {
  $buffer setDoNotTouch 1
}
global_connect
puts "scan: scan_en drives [llength $loads] loads through [llength $tree] buffers, [llength $buffers] removed"
