namespace eval ::scan_order {}

# TIMES AT THE HOLD CORNER

# Early and late arrival of the rising clock edge at a pin
proc ::scan_order::clock_times {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "scan order: no rising clock edge reaches [get_full_name $pin] at $scene"
  }
  return [list $early $late]
}

# Earliest data edge at a register output after the rising clock edge
proc ::scan_order::launch_time {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set times {}
  foreach {match rise fall} [regexp -all -inline {\(\S+ \^\) r (\S+):\S+ f (\S+):} $text] {
    foreach time [list $rise $fall] {
      if {[string is double -strict $time]} {
        lappend times $time
      }
    }
  }
  if {[llength $times] == 0} {
    error "scan order: no data edge leaves [get_full_name $pin] at $scene"
  }
  return [tcl::mathfunc::min {*}$times]
}

# Hold slack of each pin or port, by its full name
proc ::scan_order::hold_slacks {pins scene} {
  with_output_to_variable text [list report_checks -path_delay min -scenes $scene -to $pins -format end \
    -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1 -digits 3]
  set slacks [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name slack]} {
      dict set slacks $name $slack
    }
  }
  foreach pin $pins {
    if {![dict exists $slacks [get_full_name $pin]]} {
      error "scan order: [get_full_name $pin] has no hold check at $scene"
    }
  }
  return $slacks
}

# Clock nets from a register's leaf up to the root, each with the pessimism that the common path removes there
proc ::scan_order::branch {net scene} {
  set branch [dict create]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    lassign [clock_times [sta::db_to_sta_pin $driver] $scene] early late
    dict set branch [$net getName] [expr {$late - $early}]
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $branch
}

proc ::scan_order::common_pessimism {launch_branch capture_branch} {
  dict for {net pessimism} $launch_branch {
    if {[dict exists $capture_branch $net]} {
      return $pessimism
    }
  }
  return 0.0
}

# CHAINS IN THE NETLIST

proc ::scan_order::single_stage {inst} {
  return [regexp {^(BUFx|INVx|HB[0-9]x)} [[$inst getMaster] getName]]
}

# Chain inputs that a net reaches through buffers and inverters, each as {pin ITERM} or {port BTERM}
proc ::scan_order::sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found [list pin $iterm]
    } elseif {[single_stage $inst]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[sinks $output]
      }
    }
  }
  return $found
}

# Flops of one chain, traced from scan_in to scan_out
proc ::scan_order::follow {block chain most} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $name] eq "NULL"} {
      error "scan order: the block has no port $name"
    }
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set found [sinks $net]
    if {[llength $found] != 1} {
      error "scan order: chain $chain reaches [llength $found] scan inputs after [llength $flops] flops"
    }
    lassign [lindex $found 0] kind sink
    if {$kind eq "port"} {
      if {[$sink getName] ne "scan_out\[$chain\]"} {
        error "scan order: chain $chain ends at [$sink getName]"
      }
      return $flops
    }
    lappend flops [$sink getInst]
    if {[llength $flops] > $most} {
      error "scan order: chain $chain does not end"
    }
    set net [[[$sink getInst] findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan order: chain $chain stops at [[$sink getInst] getName]"
    }
  }
}

proc ::scan_order::check_members {chain_flops flops} {
  set seen [dict create]
  foreach members $chain_flops {
    foreach flop $members {
      if {[dict exists $seen $flop]} {
        error "scan order: [$flop getName] is in two chains"
      }
      dict set seen $flop 1
    }
  }
  foreach flop $flops {
    if {![dict exists $seen $flop]} {
      error "scan order: [$flop getName] is in no chain"
    }
  }
}

# The net that drives the first scan input, behind the port buffer of scan_in if there is one
proc ::scan_order::head_net {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer getFirstOutput] getNet]
    }
  }
  return $net
}

# The input that the last flop drives: the port buffer of scan_out, or the port itself
proc ::scan_order::tail_sink {block chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$port getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [list pin [[$driver getInst] findITerm A]]
  }
  return [list port $port]
}

proc ::scan_order::output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[regsub -all {[^A-Za-z0-9_]} [$flop getName] _]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc ::scan_order::location {kind term} {
  if {$kind eq "port"} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange [$term getAvgXY] 1 2]
}

# Removes the cells that drove a net which has lost its last load, back to the first cell with several inputs or
# to a net named in keep. Returns the masters of the cells removed.
proc ::scan_order::sweep {net keep} {
  set removed {}
  while {$net ne "NULL" && [$net getBTermCount] == 0 && [$net getName] ni $keep} {
    set driver [$net getFirstOutput]
    if {[$net getITermCount] > ($driver ne "NULL")} {
      break
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] > 1 || [$inst isDoNotTouch]} {
      break
    }
    lappend removed [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
  return $removed
}

# ORDER SEARCH

# Moves runs of one to three groups, each to the place in the sequence where it costs least, until no move gains.
# The sequence starts and ends with the nodes of the two ports, which stay in place.
proc ::scan_order::arrange {sequence cost_name} {
  upvar 1 $cost_name cost
  set last [expr {[llength $sequence] - 2}]
  set improved 1
  while {$improved} {
    set improved 0
    foreach run {1 2 3} {
      for {set i 1} {$i + $run - 1 <= $last} {incr i} {
        set j [expr {$i + $run - 1}]
        set before [lindex $sequence [expr {$i - 1}]]
        set head [lindex $sequence $i]
        set tail [lindex $sequence $j]
        set after [lindex $sequence [expr {$j + 1}]]
        set gain [expr {$cost($before,$head) + $cost($tail,$after) - $cost($before,$after)}]
        set best 1e-6
        set place -1
        for {set k 0} {$k <= $last} {incr k} {
          if {$k >= $i - 1 && $k <= $j} {
            continue
          }
          set p [lindex $sequence $k]
          set q [lindex $sequence [expr {$k + 1}]]
          set saving [expr {$gain - $cost($p,$head) - $cost($tail,$q) + $cost($p,$q)}]
          if {$saving > $best} {
            set best $saving
            set place $k
          }
        }
        if {$place >= 0} {
          set run_nodes [lrange $sequence $i $j]
          set sequence [lreplace $sequence $i $j]
          set at [expr {$place < $i ? $place + 1 : $place + 1 - $run}]
          set sequence [linsert $sequence $at {*}$run_nodes]
          set improved 1
        }
      }
    }
  }
  return [lrange $sequence 1 end-1]
}

# Path through the points {flop x y} from a start point to a fixed last point: nearest neighbour first, then
# shortened by reversing sections.
proc ::scan_order::path {points x y last} {
  set path [list [list {} $x $y]]
  while {[llength $points] > 0} {
    set nearest 0
    set shortest Inf
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$distance < $shortest} {
        set shortest $distance
        set nearest $index
      }
      incr index
    }
    set point [lindex $points $nearest]
    set points [lreplace $points $nearest $nearest]
    lappend path $point
    lassign $point flop x y
  }
  lappend path $last

  set count [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
        lassign [lrange [lindex $path [expr {$i - 1}]] 1 2] ax ay
        lassign [lrange [lindex $path $i] 1 2] bx by
        lassign [lrange [lindex $path $j] 1 2] cx cy
        lassign [lrange [lindex $path [expr {$j + 1}]] 1 2] dx dy
        set now [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)}]
        set then [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)}]
        if {$then < $now} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set improved 1
        }
      }
    }
  }
  return [lmap point [lrange $path 1 end] {lindex $point 0}]
}

# HOPS

# Figures of a set of chains: {hops within_leaf across_leaves later_to_earlier largest_rise below_margin wire_um
# worst}. The hops below the margin are listed as {launch capture slack}. The scan_in hop of each chain is left out,
# as it starts at a port, but its wire is counted.
proc ::scan_order::hops {block chain_flops slacks margin leaf_name early_name} {
  upvar 1 $leaf_name leaf $early_name early
  set within 0
  set across 0
  set descending 0
  set largest_rise 0.0
  set wire 0
  set below {}
  set worst Inf
  set chain 0
  foreach members $chain_flops {
    set driver [[head_net $block $chain] getFirstOutput]
    if {$driver eq "NULL"} {
      set previous [list port [$block findBTerm "scan_in\[$chain\]"]]
    } else {
      set previous [list pin $driver]
    }
    set launch ""
    foreach flop $members {
      set si [$flop findITerm SI]
      lassign [location {*}$previous] px py
      lassign [location pin $si] x y
      set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
      if {$launch ne ""} {
        if {$leaf($launch) eq $leaf($flop)} {
          incr within
        } else {
          incr across
          if {$early($launch) >= $early($flop)} {
            incr descending
          }
          set largest_rise [expr {max($largest_rise, $early($flop) - $early($launch))}]
        }
        set slack [dict get $slacks [get_full_name [sta::db_to_sta_pin $si]]]
        set worst [expr {min($worst, $slack)}]
        if {$slack < $margin} {
          lappend below [list $launch $flop $slack]
        }
      }
      set previous [list pin [$flop findITerm QN]]
      set launch $flop
    }
    lassign [location {*}$previous] px py
    lassign [location {*}[tail_sink $block $chain]] x y
    set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
    incr chain
  }
  set wire_um [expr {double($wire) / [$block getDbUnitsPerMicron]}]
  return [list [expr {$within + $across}] $within $across $descending $largest_rise $below $wire_um $worst]
}

# Per chain: {first scan_in_slack last scan_out_slack}
proc ::scan_order::ends {chain_flops slacks scene} {
  set ports {}
  for {set chain 0} {$chain < [llength $chain_flops]} {incr chain} {
    lappend ports [get_ports "scan_out\[$chain\]"]
  }
  set port_slacks [hold_slacks $ports $scene]
  set ends {}
  set chain 0
  foreach members $chain_flops {
    set first [lindex $members 0]
    set in_slack [dict get $slacks [get_full_name [sta::db_to_sta_pin [$first findITerm SI]]]]
    lappend ends [list $first $in_slack [lindex $members end] [dict get $port_slacks "scan_out\[$chain\]"]]
    incr chain
  }
  return $ends
}

proc ::scan_order::leaf_counts {chain_flops leaf_name} {
  upvar 1 $leaf_name leaf
  set chains_of [dict create]
  foreach members $chain_flops {
    foreach name [lsort -unique [lmap flop $members {set leaf($flop)}]] {
      dict incr chains_of $name
    }
  }
  set split 0
  dict for {name count} $chains_of {
    if {$count > 1} {
      incr split
    }
  }
  return [list [dict size $chains_of] $split]
}

# STEPS
# The steps run in a proc of their own, because the flow sources its hooks inside a proc whose variables (x, y and
# branch among them) would meet the arrays below.

proc ::scan_order::run {} {
  foreach name {SCAN_CHAINS SCAN_CHAIN_LIMIT SCAN_ORDER_REPORT HOLD_SLACK_MARGIN} {
    if {![info exists ::env($name)]} {
      error "scan order: $name is not set"
    }
  }
  set started [clock milliseconds]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains $::env(SCAN_CHAINS)
  set limit $::env(SCAN_CHAIN_LIMIT)
  set margin $::env(HOLD_SLACK_MARGIN)
  set scene fast

  # CHAIN LENGTH

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set total [llength $flops]
  set longest [expr {($total + $chains - 1) / $chains}]
  if {$longest > $limit} {
    error "scan order: $total flops need chains of $longest, over SCAN_CHAIN_LIMIT ($limit)"
  }

  # CHAINS AS FOUND

  set old_chains {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend old_chains [::scan_order::follow $block $chain $total]
  }
  ::scan_order::check_members $old_chains $flops

  # CLOCK LEAVES AND TIMES

  set arrival_sum 0.0
  foreach flop $flops {
    lassign [::scan_order::clock_times [sta::db_to_sta_pin [$flop findITerm CLK]] $scene] early($flop) late($flop)
    set launch($flop) [::scan_order::launch_time [sta::db_to_sta_pin [$flop findITerm QN]] $scene]
    set arrival_sum [expr {$arrival_sum + $early($flop)}]
    set net [[$flop findITerm CLK] getNet]
    set leaf($flop) [$net getName]
    if {![info exists branch($leaf($flop))]} {
      set branch($leaf($flop)) [::scan_order::branch $net $scene]
    }
    set box [$flop getBBox]
    set x($flop) [expr {([$box xMin] + [$box xMax]) / 2}]
    set y($flop) [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend leaf_flops $leaf($flop) $flop
  }
  set mean_arrival [expr {$arrival_sum / $total}]

  # HOLD TERMS OF A HOP
  # A hop's hold slack is estimated as launch - capture + common path pessimism - rest, where launch is the earliest
  # data edge at QN and capture the late clock arrival at the next flop. The rest (hold time, uncertainty, the SI
  # wire) is the 90th percentile over the hops that join two flops directly today.

  set si_pins [lmap flop $flops {sta::db_to_sta_pin [$flop findITerm SI]}]
  set slacks_before [::scan_order::hold_slacks $si_pins $scene]
  set residuals {}
  foreach flop $flops {
    set driver [[[$flop findITerm SI] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
      continue
    }
    set source [$driver getInst]
    if {![info exists launch($source)]} {
      continue
    }
    set slack [dict get $slacks_before [get_full_name [sta::db_to_sta_pin [$flop findITerm SI]]]]
    set pessimism [::scan_order::common_pessimism $branch($leaf($source)) $branch($leaf($flop))]
    lappend residuals [expr {$launch($source) - $late($flop) + $pessimism - $slack}]
  }
  if {[llength $residuals] < $total / 4} {
    error "scan order: only [llength $residuals] of $total scan inputs hang on a flop output, too few to measure"
  }
  set residuals [lsort -real $residuals]
  set rest [lindex $residuals [expr {int(0.9 * ([llength $residuals] - 1))}]]

  # PORT HOPS
  # The scan_in hop is estimated from the data time on the net behind the port, with no pessimism to remove. The
  # scan_out port keeps its slack of today, moved by the change in launch time.

  set out_ports {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend out_ports [get_ports "scan_out\[$chain\]"]
  }
  set out_slacks [::scan_order::hold_slacks $out_ports $scene]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set driver [[::scan_order::head_net $block $chain] getFirstOutput]
    if {$driver eq "NULL"} {
      set head_pin [get_ports "scan_in\[$chain\]"]
    } else {
      set head_pin [sta::db_to_sta_pin $driver]
    }
    set in_data($chain) [::scan_order::launch_time $head_pin $scene]

    lassign [::scan_order::tail_sink $block $chain] kind sink
    if {$kind eq "port"} {
      set tail_pin [get_ports [$sink getName]]
    } else {
      set tail_pin [sta::db_to_sta_pin $sink]
    }
    set out_slack [dict get $out_slacks "scan_out\[$chain\]"]
    set out_need($chain) [expr {[::scan_order::launch_time $tail_pin $scene] - $out_slack}]
  }

  # FIGURES BEFORE

  set figures_before [::scan_order::hops $block $old_chains $slacks_before $margin leaf early]
  set ends_before [::scan_order::ends $old_chains $slacks_before $scene]

  # SCAN INPUTS FREED
  # Every scan input and scan_out sink leaves its net, and the cells then left without a load go. The launch times
  # are measured again, because the old hop's wire loaded QN and would favour, as the last flop of a group, a flop
  # that drove a long one.

  set head_nets {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend head_nets [[::scan_order::head_net $block $chain] getName]
  }
  set left_nets {}
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend left_nets [[$si getNet] getName]
    $si disconnect
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [::scan_order::tail_sink $block $chain] kind sink
    set tail_sinks($chain) [list $kind $sink]
    lappend left_nets [[$sink getNet] getName]
    $sink disconnect
  }
  set removed {}
  foreach name [lsort -unique $left_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend removed {*}[::scan_order::sweep $net $head_nets]
    }
  }

  estimate_parasitics -placement
  foreach flop $flops {
    set launch($flop) [::scan_order::launch_time [sta::db_to_sta_pin [$flop findITerm QN]] $scene]
  }

  # CHAIN SHARES
  # Flops are ranked west to east by the centre of their clock leaf, then by their own place, and cut into equal
  # shares, so a leaf is split only where one share ends. Chain i takes the i-th share, as its ports stand in order
  # along the south edge.

  dict for {name members} $leaf_flops {
    set leaf_x($name) [expr {[tcl::mathop::+ {*}[lmap flop $members {set x($flop)}]] / double([llength $members])}]
  }
  set ranked [lmap flop $flops {list $flop $leaf_x($leaf($flop)) $x($flop) [$flop getName]}]
  set ranked [lsort -index 3 $ranked]
  set ranked [lsort -integer -index 2 $ranked]
  set ranked [lsort -real -index 1 $ranked]

  # ORDER WITHIN EACH CHAIN
  # The flops of one leaf in a chain form a group, and each group is left by its flop with the latest data edge, as a
  # heavily loaded QN lends the next hop its delay. Groups start in order of falling clock arrival and are then moved
  # to cut the estimated shortfall below the margin over all hops, the two port hops included, and then the SI wire.
  # A picosecond of shortfall weighs as much as a millimetre of wire, so wire only decides between equal shortfalls.

  set new_chains {}
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $total / $chains}]
    set members [lmap entry [lrange $ranked $first [expr {$last - 1}]] {lindex $entry 0}]
    set first $last

    set groups [dict create]
    foreach flop $members {
      dict lappend groups $leaf($flop) $flop
    }
    set count [dict size $groups]
    set index 0
    set arrivals {}
    dict for {name group} $groups {
      set group_flops($index) $group
      set group_leaf($index) $name
      set exit_flop($index) [lindex $group 0]
      foreach flop $group {
        if {$launch($flop) > $launch($exit_flop($index))} {
          set exit_flop($index) $flop
        }
      }
      set capture($index) [tcl::mathfunc::max {*}[lmap flop $group {set late($flop)}]]
      set mean [expr {[tcl::mathop::+ {*}[lmap flop $group {set early($flop)}]] / [llength $group]}]
      lappend arrivals [list $index $mean]
      incr index
    }

    lassign [::scan_order::location port [$block findBTerm "scan_in\[$chain\]"]] in_x in_y
    lassign [::scan_order::location port [$block findBTerm "scan_out\[$chain\]"]] out_x out_y
    array unset cost
    set start $count
    set end [expr {$count + 1}]
    set cost($start,$end) 0.0
    for {set g 0} {$g < $count} {incr g} {
      set gx $x($exit_flop($g))
      set gy $y($exit_flop($g))
      set estimate [expr {$launch($exit_flop($g)) - $out_need($chain)}]
      set wire [expr {(abs($gx - $out_x) + abs($gy - $out_y)) / double($dbu)}]
      set cost($g,$end) [expr {1000.0 * max(0.0, $margin - $estimate) + $wire}]
      set estimate [expr {$in_data($chain) - $capture($g) - $rest}]
      set wire [expr {[tcl::mathfunc::min {*}[lmap flop $group_flops($g) {
        expr {abs($x($flop) - $in_x) + abs($y($flop) - $in_y)}
      }]] / double($dbu)}]
      set cost($start,$g) [expr {1000.0 * max(0.0, $margin - $estimate) + $wire}]
      for {set h 0} {$h < $count} {incr h} {
        if {$h == $g} {
          continue
        }
        set pessimism [::scan_order::common_pessimism $branch($group_leaf($g)) $branch($group_leaf($h))]
        set estimate [expr {$launch($exit_flop($g)) - $capture($h) + $pessimism - $rest}]
        set wire [expr {[tcl::mathfunc::min {*}[lmap flop $group_flops($h) {
          expr {abs($x($flop) - $gx) + abs($y($flop) - $gy)}
        }]] / double($dbu)}]
        set cost($g,$h) [expr {1000.0 * max(0.0, $margin - $estimate) + $wire}]
      }
    }
    set sequence [lmap entry [lsort -real -decreasing -index 1 $arrivals] {lindex $entry 0}]
    set order [::scan_order::arrange [list $start {*}$sequence $end] cost]

    set chain_flops {}
    set px $in_x
    set py $in_y
    foreach g $order {
      set points {}
      foreach flop $group_flops($g) {
        if {$flop ne $exit_flop($g)} {
          lappend points [list $flop $x($flop) $y($flop)]
        }
      }
      set exit_point [list $exit_flop($g) $x($exit_flop($g)) $y($exit_flop($g))]
      lappend chain_flops {*}[::scan_order::path $points $px $py $exit_point]
      lassign $exit_point flop px py
    }
    lappend new_chains $chain_flops
  }
  ::scan_order::check_members $new_chains $flops

  # STITCH

  for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [$block findNet [lindex $head_nets $chain]]
    foreach flop [lindex $new_chains $chain] {
      [$flop findITerm SI] connect $previous
      set previous [::scan_order::output_net $flop]
    }
    [lindex $tail_sinks($chain) 1] connect $previous
  }

  # CHAINS AS BUILT

  estimate_parasitics -placement
  set built {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [::scan_order::follow $block $chain $total]
    if {$members ne [lindex $new_chains $chain]} {
      error "scan order: chain $chain traces to [llength $members] flops, not as stitched"
    }
    lappend built $members
  }
  ::scan_order::check_members $built $flops
  set lengths [lmap members $built {llength $members}]
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "scan order: chain lengths $lengths are not balanced"
  }
  if {[tcl::mathfunc::max {*}$lengths] > $limit} {
    error "scan order: a chain holds [tcl::mathfunc::max {*}$lengths] flops, over SCAN_CHAIN_LIMIT ($limit)"
  }

  set slacks_after [::scan_order::hold_slacks $si_pins $scene]
  set figures_after [::scan_order::hops $block $built $slacks_after $margin leaf early]
  set ends_after [::scan_order::ends $built $slacks_after $scene]

  # REPORT

  lassign $figures_before hops_before within_before across_before descending_before rise_before below_before \
    wire_before worst_before
  lassign $figures_after hops_after within_after across_after descending_after rise_after below_after wire_after \
    worst_after
  lassign [::scan_order::leaf_counts $old_chains leaf] leaves split_before
  lassign [::scan_order::leaf_counts $built leaf] leaves split_after
  set lengths_before [lmap members $old_chains {llength $members}]
  set removed_masters [dict create]
  foreach master $removed {
    dict incr removed_masters $master
  }

  set report [open $::env(SCAN_ORDER_REPORT) w]
  puts $report "Scan chains ordered along the clock tree"
  puts $report "Hold slack at the $scene corner on placement parasitics, against the repair margin of $margin ps."
  puts $report [format "Estimated hops take %.1f ps for hold time, uncertainty and wire (90th percentile of %d\
    hops)." $rest [llength $residuals]]
  puts $report [format "Mean early clock arrival at the scan flops: %.1f ps\n" $mean_arrival]

  set rows [list \
    [list "Chains" [llength $old_chains] [llength $built]] \
    [list "Chain lengths" "[tcl::mathfunc::min {*}$lengths_before] to [tcl::mathfunc::max {*}$lengths_before]" \
      "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"] \
    [list "Clock leaves" $leaves $leaves] \
    [list "Leaves split between chains" $split_before $split_after] \
    [list "Flop to flop hops" $hops_before $hops_after] \
    [list "Hops within one leaf" $within_before $within_after] \
    [list "Hops across leaves" $across_before $across_after] \
    [list "  to a leaf clocked earlier or equal" $descending_before $descending_after] \
    [list "  largest rise in clock arrival (ps)" [format %.1f $rise_before] [format %.1f $rise_after]] \
    [list "Hops below $margin ps" [llength $below_before] [llength $below_after]] \
    [list "Worst hop slack (ps)" [format %.1f $worst_before] [format %.1f $worst_after]] \
    [list "SI wire length (um)" [format %.0f $wire_before] [format %.0f $wire_after]] \
    [list "Cells removed" "" [llength $removed]]]
  puts $report [format "%-38s %12s %12s" "" "Before" "After"]
  foreach row $rows {
    puts $report [format "%-38s %12s %12s" {*}$row]
  }
  dict for {master count} $removed_masters {
    puts $report [format "  %-36s %12s %12d" $master "" $count]
  }

  # Chain ends
  puts $report "\nChain ends: hold slack of the scan_in hop at the first flop and of the scan_out port, and the early"
  puts $report "clock arrival of the last flop against the mean."
  puts $report [format "%-6s %-6s %6s %8s %8s %9s %8s  %s" Chain "" Leaves "In hold" "Out hold" "Last clk" \
    "vs mean" "First flop, last flop"]
  foreach label {before after} chain_flops [list $old_chains $built] chain_ends [list $ends_before $ends_after] {
    set chain 0
    foreach members $chain_flops chain_end $chain_ends {
      lassign $chain_end first in_slack last out_slack
      set leaf_count [llength [lsort -unique [lmap flop $members {set leaf($flop)}]]]
      puts $report [format "%-6d %-6s %6d %8.1f %8.1f %9.1f %+8.1f  %s, %s" $chain $label $leaf_count $in_slack \
        $out_slack $early($last) [expr {$early($last) - $mean_arrival}] [$first getName] [$last getName]]
      incr chain
    }
  }

  # Hops below the margin
  puts $report "\nHops below $margin ps after the new order, with their estimate:"
  foreach hop [lsort -real -index 2 $below_after] {
    lassign $hop source flop slack
    set pessimism [::scan_order::common_pessimism $branch($leaf($source)) $branch($leaf($flop))]
    set estimate [expr {$launch($source) - $late($flop) + $pessimism - $rest}]
    puts $report [format "%8.1f %8.1f  %s -> %s" $slack $estimate [$source getName] [$flop getName]]
  }

  set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
  puts $report [format "\nRun time %.0f s" $seconds]
  close $report

  puts [format "scan order: %d chains of %s flops, %d of %d hops below %s ps (%d before), SI wire %.0f um (%.0f\
    before), %d cells removed, %.0f s" $chains [join [lsort -unique $lengths] " and "] [llength $below_after] \
    $hops_after $margin [llength $below_before] $wire_after $wire_before [llength $removed] $seconds]
}

::scan_order::run
