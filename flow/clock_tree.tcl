source $::env(FLOW_SCRIPTS)/timing_report.tcl

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set lead $::env(SRAM_CLOCK_LEAD)

# The clock pin of the register that launches into a macro input through buffers and inverters, or NULL.
proc launching_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Nets of the tree from a register's clock pin up to the root, each as {net gates inverted}: the clock gates
# between the net and the register, and whether an odd number of inverters lies between them.
proc branch_nets {iterm} {
  set branch {}
  set gates 0
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend branch [list $net $gates $inverted]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set inverted [expr {$inverted ^ [string match INV* $master]}]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $branch
}

proc early_arrival {iterm} {
  set name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property [get_pins $name] arrival_min_rise]
}

# SRAM CLOCKS
# Each macro gets a buffer at its clock pins, which detailed placement moves out of the halo. The buffer is fed
# from the tree above the clock gate of the macro's nearest launching register, from the lowest net there that
# clocks the macro SRAM_CLOCK_LEAD ahead of every register that launches into it (early arrivals at the fast
# corner). That lead covers the macro's hold at FF without hold buffers. A lead over twice that is refused, and the
# net below it kept: the lead roughly doubles at SS, while the read data of the typical-only view stays 196 ps
# after the clock, so the read registers would then miss hold.

set macros {}
foreach iterm $::sram_clock_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}

estimate_parasitics -placement
dict for {name clock_pins} $macros {
  set macro [$block findInst $name]
  lassign [[lindex $clock_pins 0] getAvgXY] found pin_x pin_y

  set launching {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $clock_pins} {
      set clock [launching_register $iterm]
      if {$clock ne "NULL"} {
        lappend launching $clock
      }
    }
  }
  set launching [lsort -unique $launching]
  if {[llength $launching] == 0} {
    error "clock tree: no register launches into $name"
  }
  set ranked {}
  foreach clock $launching {
    lassign [$clock getAvgXY] found x y
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $clock]
  }
  set nearest [lindex [lsort -real -index 0 $ranked] 0 1]

  # Nets above the topmost clock gate of the branch, in the register's own polarity, lowest first.
  set branch [branch_nets $nearest]
  set top_gates [lindex $branch end 1]
  set candidates {}
  foreach entry $branch {
    lassign $entry net gates inverted
    if {$gates == $top_gates && !$inverted} {
      lappend candidates $net
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $output
  foreach iterm $clock_pins {
    $iterm connect $output
  }

  # The tap loads the branch of the launching registers too, so both sides are timed again for each net.
  set chosen ""
  foreach net $candidates {
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set earliest [tcl::mathfunc::min {*}[lmap clock $launching {early_arrival $clock}]]
    set ahead [expr {$earliest - [early_arrival [lindex $clock_pins 0]]}]
    if {$ahead > 2 * $lead && $chosen ne ""} {
      [$buffer findITerm A] connect $chosen
      break
    }
    set chosen $net
    if {$ahead >= $lead} {
      break
    }
  }
  estimate_parasitics -placement
  set earliest [tcl::mathfunc::min {*}[lmap clock $launching {early_arrival $clock}]]
  $buffer setDoNotTouch 1
  $output setDoNotTouch 1
  puts [format "clock tree: %s from net %s, %.1f ps ahead of %d launching registers" $name [$chosen getName] \
    [expr {$earliest - [early_arrival [lindex $clock_pins 0]]}] [llength $launching]]
}

# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the mean clock arrival at the registers, so the SDC is read again now that the tree
# exists.

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing 4_cts_before_repair

# REPAIR
# Setup and hold at both corners, with HOLD_SLACK_MARGIN kept in hand for extraction.

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 4_cts
