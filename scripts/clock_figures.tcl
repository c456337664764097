# LAYOUT AND LIBRARIES
# One corner a session, so every figure comes from that corner's own libraries and parasitics.

set corner $::env(CORNER)
foreach input [list $::env(ODB_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file isfile $input]} {
    error "clock figures: $input is missing"
  }
}
if {[file mtime $::env(SPEF_FILE)] < [file mtime $::env(ODB_FILE)]} {
  error "clock figures: $::env(SPEF_FILE) is older than the layout, so it was extracted from another one"
}

read_db $::env(ODB_FILE)
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> suffix]} {
    dict set flavors [dict get {R RVT L LVT SL SLVT} $suffix] 1
  }
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt [dict keys $flavors] {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $vt $corner]
  }
}
read_liberty $lib_dir/$::env(SRAM_MASTER).lib

# PARASITICS AND CONSTRAINTS
# The SDC sets the port loads after the parasitics are read, and a later load is timed wrongly until the SPEF is
# read again, so it is read on both sides of the SDC.

read_spef $::env(SPEF_FILE)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Arrival of the rising edge at a pin, midway between early and late, so that the derates cancel.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "clock figures: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# CLOCK NETWORK
# Walked from the clock port through the clock select, buffers, inverters and clock gates down to the register and
# macro clock pins. Each entry is {net gates_above inverted}.

set clock [get_clocks clk]
set root [get_nets -of_objects [get_property $clock sources]]
set pending [list [list $root 0 0]]
set network_inputs {}
set buffer_count 0
set inverter_count 0
set gate_count 0
set registers {}
set gated_count 0
set macro_pins {}
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net gates_above inverted
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend network_inputs $pin
    set inst [get_property $pin instance]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {[get_property $inst ref_name] eq $::env(SRAM_MASTER)} {
      lappend macro_pins $pin
      continue
    }
    if {[get_property $inst is_clock_gate]} {
      incr gate_count
      set next [list [expr {$gates_above + 1}] $inverted]
    } elseif {[get_property $inst is_buffer]} {
      incr buffer_count
      set next [list $gates_above $inverted]
    } elseif {[get_property $inst is_inverter]} {
      incr inverter_count
      set next [list $gates_above [expr {!$inverted}]]
    } elseif {[get_property $inst is_sequential]} {
      if {![get_property $pin is_register_clock]} {
        error "clock figures: the clock reaches [get_full_name $pin], which is no clock pin"
      }
      if {$inverted} {
        error "clock figures: [get_full_name $pin] is clocked through an odd number of inverters"
      }
      lappend registers $pin
      if {$gates_above > 0} {
        incr gated_count
      }
      continue
    } else {
      set next [list $gates_above $inverted]
    }
    foreach output $outputs {
      lappend pending [list [get_property $output net] {*}$next]
    }
  }
}
if {[llength $registers] == 0 || [llength $macro_pins] == 0} {
  error "clock figures: the clock reaches [llength $registers] registers and [llength $macro_pins] macro pins"
}
set all_gates [llength [get_cells -filter "is_clock_gate" *]]
if {$all_gates != $gate_count} {
  error "clock figures: $gate_count clock gates on the clock of $all_gates in the design"
}

# INSERTION DELAY AND SKEW
# Arrivals are kept by register name.

set times {}
foreach pin $registers {
  dict set times [get_full_name [get_property $pin instance]] [arrival $pin]
}
set values [dict values $times]
set mean_arrival [mean $values]
set first [tcl::mathfunc::min {*}$values]
set last [tcl::mathfunc::max {*}$values]

# PORT REGISTERS
# The registers that are the first behind an input port or the last ahead of an output port, found from the timed
# paths of this mode.

set sources [get_property $clock sources]
set inputs {}
foreach port [all_inputs] {
  if {$port ni $sources} {
    lappend inputs $port
  }
}
set port_registers {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  if {![get_property $endpoint is_port] && [dict exists $times [get_full_name [get_property $endpoint instance]]]} {
    dict set port_registers [get_full_name [get_property $endpoint instance]] input
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set startpoint [get_property $path startpoint]
  if {![get_property $startpoint is_port] && [dict exists $times [get_full_name [get_property $startpoint instance]]]} {
    dict set port_registers [get_full_name [get_property $startpoint instance]] output
  }
}
if {[dict size $port_registers] == 0} {
  error "clock figures: no register on a port path"
}
set port_times [lmap name [dict keys $port_registers] {dict get $times $name}]
set port_offset 0.0
foreach time $port_times {
  set port_offset [expr {max($port_offset, abs($time - $mean_arrival))}]
}

# SRAM CLOCK LEAD
# The registers that launch into each macro and those that capture its read data, through any logic between, and
# how far their mean arrival trails the macro's clock pins.

proc cone {start direction registers} {
  set found {}
  set seen {}
  set pending $start
  set across [expr {$direction eq "in" ? "output" : "input"}]
  set onward [expr {$direction eq "in" ? "input" : "output"}]
  while {[llength $pending] > 0} {
    set pending [lassign $pending pin]
    set net [get_property $pin net]
    if {$net eq ""} {
      continue
    }
    foreach other [get_pins -of_objects $net -filter "direction == $across"] {
      set inst [get_property $other instance]
      set name [get_full_name $inst]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[get_property $inst is_sequential]} {
        if {[dict exists $registers $name]} {
          lappend found $name
        }
        continue
      }
      lappend pending {*}[get_pins -of_objects $inst -filter "direction == $onward"]
    }
  }
  return $found
}

set leads {}
foreach macro [lsort [lmap cell [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *] {get_full_name $cell}]] {
  set clock_pins {}
  foreach pin $macro_pins {
    if {[get_full_name [get_property $pin instance]] eq $macro} {
      lappend clock_pins $pin
    }
  }
  if {[llength $clock_pins] == 0} {
    error "clock figures: the clock does not reach $macro"
  }
  set macro_arrival [mean [lmap pin $clock_pins {arrival $pin}]]
  set data_inputs {}
  foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
    if {$pin ni $clock_pins} {
      lappend data_inputs $pin
    }
  }
  set launching [cone $data_inputs in $times]
  set capturing [cone [get_pins -of_objects [get_cells $macro] -filter "direction == output"] out $times]
  if {[llength $launching] == 0 || [llength $capturing] == 0} {
    error "clock figures: $macro has [llength $launching] launching and [llength $capturing] capturing registers"
  }
  lappend leads [list $macro $macro_arrival [llength $launching] \
    [expr {[mean [lmap name $launching {dict get $times $name}]] - $macro_arrival}] [llength $capturing] \
    [expr {[mean [lmap name $capturing {dict get $times $name}]] - $macro_arrival}]]
}

# CLOCK SLEW
# The worst transition at the register clock pins, at those of the macros and clock gates, and at any input of the
# clock network, the tree's buffers included.

proc worst_slew {pins} {
  set worst {0.0 ""}
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
    }
  }
  if {[lindex $worst 1] eq ""} {
    error "clock figures: no slew on the clock network"
  }
  return $worst
}

set gate_macro_pins $macro_pins
foreach pin $network_inputs {
  if {[get_property [get_property $pin instance] is_clock_gate] && [get_property $pin is_clock]} {
    lappend gate_macro_pins $pin
  }
}

# FIGURES

set channel [open $::env(FIGURES_FILE) w]
puts $channel "corner $corner"
puts $channel "spef [file normalize $::env(SPEF_FILE)]"
puts $channel "registers [llength $registers]"
puts $channel [format "insertion_ps %.1f %.1f %.1f" $mean_arrival $first $last]
puts $channel [format "skew_ps %.1f" [expr {$last - $first}]]
puts $channel [format "port_registers %d %.1f %.1f %.1f" [llength $port_times] \
  [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}] $port_offset [mean $port_times]]
foreach lead $leads {
  puts $channel [format "sram %s %.1f %d %.1f %d %.1f" {*}$lead]
}
puts $channel [format "register_slew_ps %.1f %s" {*}[worst_slew $registers]]
puts $channel [format "gate_macro_slew_ps %.1f %s" {*}[worst_slew $gate_macro_pins]]
puts $channel [format "network_slew_ps %.1f %s" {*}[worst_slew $network_inputs]]
puts $channel "clock_cells $buffer_count $inverter_count $gate_count"
puts $channel "gated_registers $gated_count [llength $registers]"
close $channel
puts "clock figures: $corner written to $::env(FIGURES_FILE)"
