source [file dirname [info script]]/views_load.tcl

# PARASITICS
# The block is timed with sign-off's parasitics of the routed block, so the check compares each model with the
# timing that sign-off closed. A file older than the layout was extracted from another one.

if {![file isfile $::env(VIEWS_SPEF)]} {
  error "views_check: $::env(VIEWS_SPEF) is missing; run sign-off on the release first"
}
if {[file mtime $::env(VIEWS_SPEF)] < [file mtime $::env(VIEWS_LAYOUT)]} {
  error "views_check: $::env(VIEWS_SPEF) is older than the layout, so it was extracted from another one"
}
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The mode's constraints without the driving cell, as the model was written. The port budgets are left on the ideal
# clock edge (no clock_tree_built), so that every input delay can be set to zero below.

set ::SIGNOFF_MODE $::env(VIEWS_MODE)
set ::TIMING_VIEWS 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The model holds the block's own delays and checks. Clock uncertainty belongs to the top, so it is taken out.
set_clock_uncertainty 0 [all_clocks]
set data_inputs [all_inputs -no_clocks]
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock $data_inputs
}

# TABLE POINTS

set points [open $::env(VIEWS_POINTS)]
set slews {}
set loads {}
set own_load {}
while {[gets $points line] >= 0} {
  set values [lassign $line kind]
  switch $kind {
    clocks { set clock_ports $values }
    clock_slews { set clock_slews $values }
    slews { dict set slews [lindex $values 0] [lrange $values 1 end] }
    loads {
      dict set own_load [lindex $values 0] [lindex $values 1]
      dict set loads [lindex $values 0] [lrange $values 2 end]
    }
    default { error "views_check: line not read from $::env(VIEWS_POINTS): $line" }
  }
}
close $points

set report [open $::env(VIEWS_MEASURED) w]
puts $report "mode $::env(VIEWS_MODE) corner $corners"

# Mean clock arrival at the register clock pins in this session (rising edge, midway between early and late, the
# clock port ideal as in the model), for the fault case that moves the model's clock arrival by a share of it
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e6} {
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
}
if {$count == 0} {
  error "views_check: no clock arrival at any register clock pin"
}
puts $report [format "clock_arrival %.4f" [expr {$total / $count}]]

# The worst path end that the arguments select and that is not an output's, or an empty string
proc worst_check {count args} {
  foreach end [find_timing_paths {*}$args -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    if {![$end is_output_delay]} {
      return $end
    }
  }
  return {}
}

# Sets each port's slew or load to entry i of its own list, or to the last one where the list is shorter
proc apply_points {kind table index} {
  dict for {name values} $table {
    set value [lindex $values [expr {min($index, [llength $values] - 1)}]]
    if {$kind eq "slew"} {
      set_input_transition $value [get_ports $name]
    } else {
      set_load [expr {max(0.0, $value - [dict get $::own_load $name])}] [get_ports $name]
    }
  }
}

proc longest {table} {
  set length 0
  dict for {name values} $table {
    set length [expr {max($length, [llength $values])}]
  }
  return $length
}

proc time_of {end what} {
  return [sta::time_sta_ui [$end $what]]
}

# Delay of the input port's own wire on the path, up to the first cell pin
proc port_wire {end} {
  return [sta::time_sta_ui [[lindex [$end points] 1] arrival]]
}

# PORTS AND PIN CAPACITANCE
# An output's own capacitance is that of its net with no load outside.

set_load 0 [all_outputs]
set scene [sta::cmd_scene]
foreach port [concat [all_inputs] [all_outputs]] {
  set net [[[sta::get_port_pin $port] term] net]
  set low [sta::capacitance_sta_ui [sta::Net_capacitance $net $scene min]]
  set high [sta::capacitance_sta_ui [sta::Net_capacitance $net $scene max]]
  puts $report [format "port %s %s %.6f %.6f" [get_full_name $port] [sta::port_direction $port] $low $high]
}

# COMBINATIONAL PATHS

set outputs_reached {}
foreach port $data_inputs {
  set reached {}
  foreach end [find_timing_paths -from $port -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    lappend reached [get_full_name [$end pin]]
  }
  dict set outputs_reached [get_full_name $port] [lsort -unique $reached]
}

# SETUP AND HOLD
# With the input delay at zero, the model's setup is the capture edge less the slack, and its hold the negative
# of the slack past the capture edge. The delay of the port's own wire is written beside them.

foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports $clock_ports]
  for {set index 0} {$index < [longest $slews]} {incr index} {
    apply_points slew $slews $index
    dict for {name values} $slews {
      if {$index >= [llength $values]} continue
      set port [get_ports $name]
      set count [expr {[llength [dict get $outputs_reached $name]] + 1}]
      set slew [lindex $values $index]
      foreach edge {rise fall} {
        set end [worst_check $count -${edge}_from $port -path_delay max]
        if {$end ne ""} {
          set value [expr {[time_of $end target_clk_time] - [time_of $end slack]}]
          puts $report [format "setup %s %s %s %s %.4f %.4f" $name $edge $clock_slew $slew $value [port_wire $end]]
        }
        set end [worst_check $count -${edge}_from $port -path_delay min]
        if {$end ne ""} {
          set value [expr {-[time_of $end target_clk_time] - [time_of $end slack]}]
          puts $report [format "hold %s %s %s %s %.4f %.4f" $name $edge $clock_slew $slew $value [port_wire $end]]
        }
      }
    }
  }
}

# DELAYS
# The model's delay arcs carry no derate, since the top derates them as it derates its own cells.

unset_timing_derate
set_input_transition 0 [get_ports $clock_ports]

# COMBINATIONAL ARCS

for {set index 0} {$index < [longest $slews]} {incr index} {
  apply_points slew $slews $index
  for {set load_index 0} {$load_index < [longest $loads]} {incr load_index} {
    apply_points load $loads $load_index
    dict for {from reached} $outputs_reached {
      if {![dict exists $slews $from] || $index >= [llength [dict get $slews $from]]} continue
      set slew [lindex [dict get $slews $from] $index]
      foreach to $reached {
        if {![dict exists $loads $to] || $load_index >= [llength [dict get $loads $to]]} continue
        set load [lindex [dict get $loads $to] $load_index]
        foreach edge {rise fall} {
          foreach {side path_delay} {early min late max} {
            set ends [find_timing_paths -from [get_ports $from] -${edge}_to [get_ports $to] -path_delay $path_delay]
            if {[llength $ends]} {
              set end [lindex $ends 0]
              puts $report [format "combinational %s %s %s %s %s %s %.4f %.4f" $from $to $edge $side $slew $load \
                [time_of $end data_arrival_time] [port_wire $end]]
            }
          }
        }
      }
    }
  }
}

# CLOCK TO OUTPUT

set_false_path -from $data_inputs -to [all_outputs]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports $clock_ports]
  for {set index 0} {$index < [longest $loads]} {incr index} {
    apply_points load $loads $index
    dict for {name values} $loads {
      if {$index >= [llength $values]} continue
      set port [get_ports $name]
      set load [lindex $values $index]
      foreach edge {rise fall} {
        foreach {side path_delay} {early min late max} {
          set ends [find_timing_paths -${edge}_to $port -path_delay $path_delay]
          if {[llength $ends]} {
            puts $report [format "clock_to_output %s %s %s %s %s %.4f" $name $edge $side $clock_slew $load \
              [time_of [lindex $ends 0] data_arrival_time]]
          }
        }
      }
    }
  }
}

close $report
