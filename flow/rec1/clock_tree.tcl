source $::env(FLOW_SCRIPTS)/timing_report.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set lead $::env(SRAM_CLOCK_LEAD)

# SRAM TAPS
# These procedures repeat those of release 1.0's hook, which cannot be shared without changing a file that release
# 1.0's flow hashes.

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

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# SRAM CLOCKS
# Each macro gets a buffer at its clock pins, fed by a tap buffer that stands at the driver of the chosen tree net,
# so that the long wire between them is driven by a sized cell and not by the tree net itself. The net is chosen
# as in release 1.0: the lowest net above the clock gate of the macro's nearest launching register that clocks the
# macro SRAM_CLOCK_LEAD (ps) ahead of every register that launches into it, at FF, and never over twice that while a
# lower net is left, because the lead roughly doubles at SS against the fixed read data of the typical-only view.

set macros {}
foreach iterm $::sram_clock_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}

set macro_buffer_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set tap_buffer_master [$db findMaster $::env(SRAM_TAP_BUFFER)]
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

  set branch [branch_nets $nearest]
  set top_gates [lindex $branch end 1]
  set candidates {}
  foreach entry $branch {
    lassign $entry net gates inverted
    if {$gates == $top_gates && !$inverted} {
      lappend candidates $net
    }
  }

  set macro_buffer [odb::dbInst_create $block $macro_buffer_master "${name}_clock_buffer"]
  set macro_net [odb::dbNet_create $block "${name}_clock"]
  $macro_net setSigType CLOCK
  place_at $macro_buffer $pin_x $pin_y
  [$macro_buffer findITerm Y] connect $macro_net
  foreach iterm $clock_pins {
    $iterm connect $macro_net
  }
  set tap_buffer [odb::dbInst_create $block $tap_buffer_master "${name}_clock_tap_buffer"]
  set tap_net [odb::dbNet_create $block "${name}_clock_tap"]
  $tap_net setSigType CLOCK
  [$tap_buffer findITerm Y] connect $tap_net
  [$macro_buffer findITerm A] connect $tap_net

  # The taps load the branch of the launching registers too, so both sides are timed again for each net.
  set chosen ""
  foreach net $candidates {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    place_at $tap_buffer $x $y
    [$tap_buffer findITerm A] connect $net
    estimate_parasitics -placement
    set earliest [tcl::mathfunc::min {*}[lmap clock $launching {early_arrival $clock}]]
    set ahead [expr {$earliest - [early_arrival [lindex $clock_pins 0]]}]
    if {$ahead > 2 * $lead && $chosen ne ""} {
      lassign [[$chosen getFirstOutput] getAvgXY] found x y
      place_at $tap_buffer $x $y
      [$tap_buffer findITerm A] connect $chosen
      break
    }
    set chosen $net
    if {$ahead >= $lead} {
      break
    }
  }
  estimate_parasitics -placement
  set earliest [tcl::mathfunc::min {*}[lmap clock $launching {early_arrival $clock}]]
  foreach inst [list $macro_buffer $tap_buffer] {
    $inst setDoNotTouch 1
  }
  $macro_net setDoNotTouch 1
  $tap_net setDoNotTouch 1
  puts [format "clock tree: %s tapped at net %s, %.1f ps ahead of %d launching registers" $name [$chosen getName] \
    [expr {$earliest - [early_arrival [lindex $clock_pins 0]]}] [llength $launching]]
}
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the mean clock arrival at the registers, so the SDC is read again now that the tree
# exists.

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing 4_cts_before_repair
write_db $::env(RESULTS_DIR)/4_cts_tree.odb
write_sdc $::env(RESULTS_DIR)/4_cts_tree.sdc

# SCAN ORDER

source $::env(REC1_SCRIPTS)/scan_order.tcl
estimate_parasitics -placement

# CLOCK WIRES
# The tree's nets are held to the layers on which set_wire_rc priced them, so that its skew survives routing.

source $::env(REC1_HOOKS)
rec1_clock_layers $::env(CLOCK_ROUTING_LAYERS)

# REPAIR
# Setup only. Hold is repaired once, on global routes, where the clock wires are priced as they will be routed.

repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 4_cts
