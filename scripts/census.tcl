# LAYOUT AND LIBRARIES

set corner $::env(CORNER)
foreach input [list $::env(ODB_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file isfile $input]} {
    error "census: $input is missing"
  }
}
if {[file mtime $::env(SPEF_FILE)] < [file mtime $::env(ODB_FILE)]} {
  error "census: $::env(SPEF_FILE) is older than the layout, so it was extracted from another one"
}

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set flavors {}
foreach inst [$block getInsts] {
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
# The SPEF is read on both sides of the SDC because port loads set after the parasitics are timed wrongly until
# it is read again.

read_spef $::env(SPEF_FILE)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set reference [dict get [at_mean_arrival clk] -reference_pin]
set units [$block getDbUnitsPerMicron]
set channel [open $::env(CENSUS_FILE).part w]
puts $channel "corner $corner"
puts $channel "layout [file normalize $::env(ODB_FILE)]"
puts $channel "spef [file normalize $::env(SPEF_FILE)]"
puts $channel "reference_pin [get_full_name $reference]"

proc middle {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc place_of {name} {
  set box [[$::block findInst $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc worst_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# REPAIR CELLS BY NAME
# CENSUS_NAMES maps each name prefix of the repair steps to a kind, as prefix:kind. Cells that a later script
# renamed get their kind back from its reports, whose lines read "repair cell NEW MASTER (was OLD)".

set prefixes {}
foreach entry $::env(CENSUS_NAMES) {
  lassign [split $entry :] prefix kind
  dict set prefixes $prefix $kind
}
proc kind_of {name} {
  dict for {prefix kind} $::prefixes {
    if {[regexp "^${prefix}\\d+\$" $name]} {
      return $kind
    }
  }
  return ""
}

set renamed {}
foreach report $::env(CENSUS_RENAMES) {
  if {![file isfile $report]} {
    error "census: $report is missing"
  }
  set report_channel [open $report]
  while {[gets $report_channel line] >= 0} {
    if {![regexp {^repair cell (\S+) (\S+) \(was (\S+)\)$} $line -> new master old]} {
      close $report_channel
      error "census: $report: line not understood: $line"
    }
    dict set renamed $new $old
  }
  close $report_channel
}

set repair_kind {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set origin named
  if {[dict exists $renamed $name]} {
    set origin [dict get $renamed $name]
    set kind [kind_of $origin]
  } else {
    set kind [kind_of $name]
  }
  if {$kind ne ""} {
    dict set repair_kind $name $kind
    puts $channel "buffer $name [[$inst getMaster] getName] $kind $origin"
  }
}
foreach name [dict keys $renamed] {
  if {[$block findInst $name] eq "NULL"} {
    error "census: the renamed cell $name is not in the layout"
  }
}

# CLOCK NETWORK
# Walked from the clock port down to the register and macro clock pins. Each entry is {net level gate}: the
# number of clock cells above the net and the nearest clock gate above it.

set clock [get_clocks clk]
set pending [list [list [get_nets -of_objects [get_property $clock sources]] 0 -]]
set registers {}
set macro_pins {}
set gate_count 0
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net level gate
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    if {[get_property $inst ref_name] eq $::env(SRAM_MASTER)} {
      lappend macro_pins [list $pin $level]
      puts $channel [format "clock_pin %s sram %.1f" [get_full_name $pin] [worst_slew $pin]]
      continue
    }
    if {[get_property $inst is_sequential] && ![get_property $inst is_clock_gate]} {
      if {![get_property $pin is_register_clock]} {
        error "census: the clock reaches [get_full_name $pin], which is no clock pin"
      }
      lappend registers [list $pin $level $gate]
      puts $channel [format "clock_pin %s register %.1f" [get_full_name $pin] [worst_slew $pin]]
      continue
    }
    if {[get_property $inst is_clock_gate]} {
      set kind gate
      set below $name
      incr gate_count
    } else {
      set kind logic
      if {[get_property $inst is_buffer]} {
        set kind buffer
      } elseif {[get_property $inst is_inverter]} {
        set kind inverter
      }
      set below $gate
    }
    puts $channel [format "clock_pin %s %s %.1f" [get_full_name $pin] $kind [worst_slew $pin]]
    lassign [place_of $name] x y
    puts $channel [format "clock_cell %s %s %d %s %.2f %.2f" $name [get_property $inst ref_name] [expr {$level + 1}] \
      $kind $x $y]
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      lappend pending [list [get_property $output net] [expr {$level + 1}] $below]
    }
  }
}
if {[llength $registers] == 0 || [llength $macro_pins] == 0} {
  error "census: the clock reaches [llength $registers] registers and [llength $macro_pins] macro pins"
}
set all_gates [llength [get_cells -filter "is_clock_gate" *]]
if {$gate_count != $all_gates} {
  error "census: the clock reaches $gate_count of the $all_gates clock gates"
}

# PORT REGISTERS
# The first register behind an input port and the last ahead of an output port, from the timed paths.

set inputs {}
foreach port [all_inputs] {
  if {$port ni [get_property $clock sources]} {
    lappend inputs $port
  }
}
set port_side {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  if {![get_property $endpoint is_port]} {
    dict set port_side [get_full_name [get_property $endpoint instance]] input
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set startpoint [get_property $path startpoint]
  if {![get_property $startpoint is_port]} {
    set name [get_full_name [get_property $startpoint instance]]
    dict set port_side $name [expr {[dict exists $port_side $name] ? "both" : "output"}]
  }
}
if {[dict size $port_side] == 0} {
  error "census: no register on a port path"
}

# CLOCK ARRIVALS
# Midway between early and late, so that the derates cancel.

foreach entry $registers {
  lassign $entry pin level gate
  set name [get_full_name [get_property $pin instance]]
  set side [expr {[dict exists $port_side $name] ? [dict get $port_side $name] : "-"}]
  lassign [place_of $name] x y
  puts $channel [format "register %s %.2f %d %s %s %.2f %.2f" $name [middle $pin] $level $gate $side $x $y]
}
foreach entry $macro_pins {
  lassign $entry pin level
  puts $channel [format "macro_pin %s %.2f %d" [get_full_name $pin] [middle $pin] $level]
}

# HOLD BUFFER CHAINS
# Hold buffers in series form one chain. Each chain is judged on the worst hold path through any of its buffers,
# with the delay of every hold buffer on that path taken out. The slack then splits into the data path against
# skew (midway arrivals), the derates less CRPR and the check (hold time and uncertainty). Port paths take the
# reference pin of the port delays as their launching or capturing register.

set hold_cells [lsort [lmap {name kind} $repair_kind {expr {$kind eq "hold" ? $name : [continue]}}]]
if {[llength $hold_cells] == 0} {
  error "census: no hold buffer in the layout"
}
set leader {}
foreach name $hold_cells {
  dict set leader $name $name
}
proc find_leader {name} {
  while {[dict get $::leader $name] ne $name} {
    set name [dict get $::leader $name]
  }
  return $name
}
foreach name $hold_cells {
  set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  foreach driver [get_pins -quiet -of_objects [get_property $input net] -filter "direction == output"] {
    set other [get_full_name [get_property $driver instance]]
    if {[dict exists $leader $other]} {
      dict set leader [find_leader $name] [find_leader $other]
    }
  }
}
set chains {}
foreach name $hold_cells {
  dict lappend chains [find_leader $name] $name
}

# Read data of the register file is launched by its read clock, which the walk above reached.
proc launch_pin_of {inst} {
  if {[get_property $inst ref_name] eq $::env(SRAM_MASTER)} {
    set pins {}
    foreach entry $::macro_pins {
      set pin [lindex $entry 0]
      if {[get_property $pin instance] eq $inst && [string match r* [get_property $pin name]]} {
        lappend pins $pin
      }
    }
  } else {
    set pins [get_pins -of_objects $inst -filter "is_register_clock"]
  }
  if {[llength $pins] != 1} {
    error "census: [llength $pins] launching clock pins at [get_full_name $inst]"
  }
  return [lindex $pins 0]
}

proc is_macro {pin} {
  expr {![get_property $pin is_port] && [get_property [get_property $pin instance] ref_name] eq $::env(SRAM_MASTER)}
}

proc path_class {start end logic} {
  if {[get_property $start is_port] && [get_property $end is_port]} {
    return port_to_port
  } elseif {[get_property $start is_port]} {
    return input_port
  } elseif {[get_property $end is_port]} {
    return output_port
  } elseif {[get_property $end name] eq "SI"} {
    return scan_hop
  } elseif {[is_macro $end]} {
    return sram_input
  } elseif {[is_macro $start]} {
    return sram_read
  } elseif {$logic == 0} {
    return register_copy
  }
  return register_other
}

foreach chain [lsort [dict keys $chains]] {
  set members [dict get $chains $chain]
  set outputs [get_pins -of_objects [get_cells $members] -filter "direction == output"]
  set end [lindex [find_timing_paths -through $outputs -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  if {$end eq ""} {
    puts $channel "hold_chain $chain [llength $members] untimed - - - - - - - - [join $members ,]"
    continue
  }
  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  set points [get_property $end points]

  # Data path
  set buffer_delay 0.0
  set logic 0
  set previous [get_property [lindex $points 0] arrival]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set step [expr {[get_property $point arrival] - $previous}]
    set previous [get_property $point arrival]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    if {[dict exists $repair_kind $name] && [dict get $repair_kind $name] eq "hold"} {
      set buffer_delay [expr {$buffer_delay + $step}]
    } elseif {![get_property $inst is_buffer] && ![get_property $inst is_inverter]} {
      incr logic
    }
  }

  # Clock
  set launch_pin [expr {[get_property $start is_port] ? $reference : [launch_pin_of [get_property $start instance]]}]
  set capture_pin [get_property $end endpoint_clock_pin]
  set launch [get_property $launch_pin arrival_min_rise]
  set capture [expr {[$end target_clk_delay] * 1e12}]
  set crpr [expr {abs([$end crpr]) * 1e12}]
  set slack [get_property $end slack]
  set data [expr {[get_property $end arrival] - $launch}]
  set skew [expr {[middle $capture_pin] - [middle $launch_pin]}]
  set derates [expr {([middle $launch_pin] - $launch) + ($capture - [middle $capture_pin]) - $crpr}]
  set check [expr {[get_property $end required] - $capture + $crpr}]
  set residual [expr {$data - $skew - $derates - $check - $slack}]
  if {abs($residual) > 0.5} {
    error [format "census: the hold slack at %s does not split into its parts (%.2f ps left)" \
      [get_full_name $endpoint] $residual]
  }
  puts $channel [format "hold_chain %s %d %s %.2f %.2f %.2f %.2f %.2f %.2f %s %s %s" $chain [llength $members] \
    [path_class $start $endpoint $logic] $slack $buffer_delay $skew $derates $check $data [get_full_name $start] \
    [get_full_name $endpoint] [join $members ,]]
}

# OTHER REPAIR CELLS
# For setup and design repair cells: the sinks below the cell, the sinks and load that the driver would carry
# without it (other repair cells below counted through), the driver's cell, and the setup slack through the cell.

proc sinks_below {net} {
  set sinks 0
  set load [get_property $net capacitance]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name [get_property $pin instance]]
    if {[dict exists $::repair_kind $name] && [dict get $::repair_kind $name] in {setup design}} {
      set output [get_pins -of_objects [get_property $pin instance] -filter "direction == output"]
      lassign [sinks_below [get_property $output net]] more more_load
      incr sinks $more
      set load [expr {$load + $more_load}]
    } else {
      incr sinks
    }
  }
  incr sinks [llength [get_ports -quiet -of_objects $net]]
  list $sinks $load
}

dict for {name kind} $repair_kind {
  if {$kind ni {setup design}} {
    continue
  }
  set cell [get_cells $name]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set driver [get_pins -quiet -of_objects [get_property $input net] -filter "direction == output"]
  set driver_cell [expr {$driver eq "" ? "port" : [get_property [get_property $driver instance] ref_name]}]
  lassign [sinks_below [get_property $input net]] sinks load
  set own [lindex [sinks_below [get_property $output net]] 0]
  set end [lindex [find_timing_paths -through $output -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  set setup [expr {$end eq "" ? "-" : [format %.2f [get_property $end slack]]}]
  puts $channel [format "repair %s %s %s %d %d %.2f %s %s" $name [get_property $cell ref_name] $kind $own $sinks \
    $load $driver_cell $setup]
}

# SRAM READ HOLD
# The typical-only view of the macro makes these figures estimates.

set macros {}
foreach cell [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *] {
  dict set macros [get_full_name $cell] $cell
}
foreach name [lsort [dict keys $macros]] {
  set end [lindex [find_timing_paths -from [dict get $macros $name] -path_delay min -group_path_count 1 \
    -endpoint_path_count 1] 0]
  if {$end eq ""} {
    error "census: no hold path from $name"
  }
  puts $channel [format "sram_read %s %.2f %s" $name [get_property $end slack] \
    [get_full_name [get_property $end endpoint]]]
}

puts $channel "end"
close $channel
file rename -force $::env(CENSUS_FILE).part $::env(CENSUS_FILE)
puts "census: $corner written to $::env(CENSUS_FILE)"
