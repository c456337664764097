# LIBRARIES AND CONSTRAINTS
# The slow corner, to read the setup slack that each register launches.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $vt SS]
  }
}
read_liberty $lib_dir/$::env(SRAM_MASTER).lib

read_db $::env(ECO_INPUT)
source $::env(ECO_PATCH)
source $::env(ECO_HOOKS)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
eco_extract $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set report [open $::env(ECO_REPORT) w]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock net is gated when a clock gate lies between it and the root, through any tree buffers.
proc gated {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set new_flops {}
foreach entry $eco_registers {
  lappend new_flops [$block findInst [lindex $entry 0]]
}

# CLOCK LEAVES
# Every new register is clocked from the leaf of its nearest release 1.0 register on the free-running clock, and
# takes that register's scan enable net too. Every added pin slows the leaf's edge and delays every register on it,
# which costs setup on the paths that they launch. So a leaf takes at most ECO_LEAF_LOADS new registers, and none if
# one of its registers launches a path with less than ECO_LEAF_SLACK ps of setup slack.

set launch_slack [dict create]
foreach pin [get_pins -hierarchical */QN] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack]} {
    dict set launch_slack [get_full_name [get_cells -of_objects $pin]] $slack
  }
}
if {[dict size $launch_slack] == 0} {
  error "eco scan: no register output has a setup slack"
}

set leaf_slack [dict create]
set free_flops {}
set gated_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set name [$clock getName]
  if {![dict exists $gated_nets $name]} {
    dict set gated_nets $name [gated $clock]
  }
  if {![dict get $gated_nets $name]} {
    lappend free_flops [list $inst {*}[centre $inst]]
  }
  set key [string map {\\ {}} [$inst getName]]
  if {[dict exists $launch_slack $key]} {
    set slack [dict get $launch_slack $key]
    if {![dict exists $leaf_slack $name] || $slack < [dict get $leaf_slack $name]} {
      dict set leaf_slack $name $slack
    }
  }
}

set leaf_loads [dict create]
proc nearest {inst candidates} {
  global leaf_loads leaf_slack
  lassign [centre $inst] x y
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate other other_x other_y
    lappend ranked [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
  }
  foreach entry [lsort -integer -index 0 $ranked] {
    set other [lindex $entry 1]
    set leaf [[[$other findITerm CLK] getNet] getName]
    if {[dict exists $leaf_slack $leaf] && [dict get $leaf_slack $leaf] < $::env(ECO_LEAF_SLACK)} {
      continue
    }
    if {![dict exists $leaf_loads $leaf] || [dict get $leaf_loads $leaf] < $::env(ECO_LEAF_LOADS)} {
      dict incr leaf_loads $leaf
      return $other
    }
  }
  error "eco scan: no clock leaf is left for [$inst getName]"
}

set neighbour [dict create]
foreach flop $new_flops {
  set other [nearest $flop $free_flops]
  dict set neighbour [$flop getName] $other
  [$flop findITerm CLK] connect [[$other findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$other findITerm SE] getNet]
  set leaf [[$other findITerm CLK] getNet]
  puts $report [format "clocked %s from %s beside %s, leaf launch slack %.1f ps" [$flop getName] [$leaf getName] \
    [$other getName] [dict get $leaf_slack [$leaf getName]]]
}

# CHAINS
# Each chain is traced from its scan_in port through the SI pins. The QN net of a flop feeds the SI pin of the
# next one, so the chains invert from flop to flop.

proc scan_output {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[regsub -all {[^A-Za-z0-9_]} [$flop getName] _]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc single_stage {inst} {
  return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

# The flop whose SI pin hangs on a net, through any buffers and inverters, which repair may have shared with
# the logic that the flop feeds
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [single_stage $inst]} {
      set found [next_flop [[$inst getFirstOutput] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

proc trace_chain {chain} {
  set block [ord::get_db_block]
  set flops {}
  set flop [next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$flop ne "NULL"} {
    lappend flops $flop
    if {[llength $flops] > 2000} {
      error "eco scan: chain $chain does not end"
    }
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  return $flops
}

# The pins on a flop's QN net that carry the chain on: SI pins and scan_out ports, and buffers that lead only to
# those. Where a buffer or inverter also feeds logic, the SI pins behind it are taken one by one.
proc scan_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks $iterm
    } elseif {[single_stage $inst]} {
      set behind [scan_sinks [[$inst getFirstOutput] getNet]]
      if {[llength $behind] == 0} {
        continue
      }
      if {[only_scan [[$inst getFirstOutput] getNet]]} {
        lappend sinks $iterm
      } else {
        lappend sinks {*}$behind
      }
    }
  }
  return $sinks
}

proc only_scan {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {![single_stage $inst] || ![only_scan [[$inst getFirstOutput] getNet]]} {
      return 0
    }
  }
  return 1
}

set changed_nets {}

proc move_sink {sink net} {
  global changed_nets
  lappend changed_nets [$net getName]
  $sink disconnect
  $sink connect $net
}

# Scan predecessor of every flop before the ECO, to list afterwards the flops whose SI input changed
proc predecessors {} {
  set result [dict create]
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set previous "scan_in\[$chain\]"
    foreach flop [trace_chain $chain] {
      dict set result [$flop getName] $previous
      set previous [$flop getName]
    }
    dict set result "scan_out\[$chain\]" $previous
  }
  return $result
}
set before [predecessors]

# NEW FLOPS IN THE CHAINS
# A new flop goes into the chain right behind its clock neighbour: it takes the neighbour's QN net on its SI pin,
# and whatever followed the neighbour now hangs on the new flop's QN net.

foreach flop $new_flops {
  set other [dict get $neighbour [$flop getName]]
  set other_net [[$other findITerm QN] getNet]
  set output [scan_output $flop]
  foreach sink [scan_sinks $other_net] {
    move_sink $sink $output
  }
  [$flop findITerm SI] connect $other_net
  puts $report "stitched [$flop getName] behind [$other getName]"
}

# BALANCE
# The chains, laid end to end in order, are cut again into shares of equal count. The last flop of a chain and the
# first of the next lie side by side at the south edge, so a cut that moves takes flops from one chain end to the
# next chain's start.

set all_flops {}
set tail_index {}
set lengths_before {}
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [trace_chain $chain]
  lappend lengths_before [llength $flops]
  lappend all_flops {*}$flops
  lappend tail_index [expr {[llength $all_flops] - 1}]
  lappend heads [[[lindex $flops 0] findITerm SI] getNet]
  set tail_sink [scan_sinks [[[lindex $flops end] findITerm QN] getNet]]
  if {[llength $tail_sink] != 1} {
    error "eco scan: chain $chain ends in [llength $tail_sink] scan pins, not at scan_out\[$chain\] alone"
  }
  lappend tails $tail_sink
}
set total [llength $all_flops]
set registers 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr registers
  }
}
if {$total != $registers} {
  error "eco scan: the chains hold $total flops of $registers"
}

set predecessor [dict create]
set old_chain [dict create]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {$first + [lindex $lengths_before $chain]}]
  set previous ""
  foreach flop [lrange $all_flops $first [expr {$last - 1}]] {
    dict set predecessor $flop $previous
    dict set old_chain $flop $chain
    set previous $flop
  }
  set first $last
}

# Only the SI pins whose predecessor changes are connected anew, straight to the new predecessor's QN net.
set first 0
set moved 0
set lengths_after {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $total / $chains}]
  set flops [lrange $all_flops $first [expr {$last - 1}]]
  lappend lengths_after [llength $flops]
  if {[llength $flops] > $::env(SCAN_CHAIN_LIMIT)} {
    error "eco scan: chain $chain would hold [llength $flops] flops"
  }

  set previous ""
  foreach flop $flops {
    set iterm [$flop findITerm SI]
    if {$previous eq ""} {
      set head_kept [expr {[dict get $predecessor $flop] eq "" && [dict get $old_chain $flop] == $chain}]
      if {!$head_kept} {
        $iterm disconnect
        $iterm connect [lindex $heads $chain]
        lappend changed_nets [[lindex $heads $chain] getName]
        incr moved
        puts $report "chain $chain starts at [$flop getName]"
      }
    } elseif {[dict get $predecessor $flop] ne $previous} {
      $iterm disconnect
      $iterm connect [scan_output $previous]
      lappend changed_nets [[scan_output $previous] getName]
      incr moved
      puts $report "chain $chain joins [$previous getName] to [$flop getName]"
    }
    set previous $flop
  }

  set sink [lindex $tails $chain]
  set wanted [scan_output [lindex $flops end]]
  if {[lindex $flops end] ne [lindex $all_flops [expr {[lindex $tail_index $chain]}]]} {
    move_sink $sink $wanted
    incr moved
    puts $report "chain $chain ends at [[lindex $flops end] getName]"
  }
  set first $last
}
set after [predecessors]
dict for {name previous} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $previous} {
    puts $report "scan input changed [string map {\\ {}} $name]"
  }
}
puts $report "chains before balance: $lengths_before"
puts $report "chains after balance: $lengths_after"
puts $report "scan connections moved by the balance: $moved"
close $report

for {set chain 0} {$chain < $chains} {incr chain} {
  if {[llength [trace_chain $chain]] != [lindex $lengths_after $chain]} {
    error "eco scan: chain $chain traces to [llength [trace_chain $chain]] flops after the balance"
  }
}
puts "eco scan: [llength $new_flops] flops clocked and stitched; chains of [tcl::mathfunc::min {*}$lengths_after] to\
  [tcl::mathfunc::max {*}$lengths_after] flops, $moved scan connections moved by the balance"
set channel [open $::env(ECO_SCAN_NETS) w]
puts $channel [join [lsort -unique $changed_nets] \n]
close $channel
write_db $::env(ECO_OUTPUT)
