# LAYOUT AND LIBRARIES
# One mode and corner a session: setup at SS, hold at FF.

set mode $::env(MODE)
set corner $::env(CORNER)
set check [dict get {SS setup FF hold} $corner]
set side [dict get {setup max hold min} $check]
foreach input [list $::env(ODB_FILE) $::env(SPEF_FILE) $::env(SDC_FILE) $::env(REPORT_JSON)] {
  if {![file isfile $input]} {
    error "path classes: $input is missing"
  }
}
if {[file mtime $::env(SPEF_FILE)] < [file mtime $::env(ODB_FILE)]} {
  error "path classes: $::env(SPEF_FILE) is older than the layout, so it was extracted from another one"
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
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# CLASSES
# Each is a name, find_timing_paths options and the paths kept: all, data (no scan input and no port-to-port
# path) or through (port to port). Functional mode times the scan inputs too, although scan_en is held low, so
# those stitch paths get a class of their own there.

set inputs {}
foreach port [all_inputs] {
  if {$port ni [get_property [all_clocks] sources]} {
    lappend inputs $port
  }
}
set macros [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]
if {[llength $macros] == 0} {
  error "path classes: no $::env(SRAM_MASTER) in the layout"
}
set ports [list \
  "input ports" [list -from $inputs] data \
  "output ports" [list -to [all_outputs]] data \
  "port to port" [list -from $inputs -to [all_outputs]] through]
if {$mode eq "func"} {
  set classes [list \
    "unwrap loop" [list -to [get_cells u_phase_path.u_unwrap.unwrapped*]] data \
    "variance accumulators" [list -to [get_cells {u_phase_path.u_variance.accumulator1*
      u_phase_path.u_variance.accumulator7* u_phase_path.u_variance.step_sum*}]] data \
    "smoothed phase to the lane groups" [list -from [get_cells {u_phase_path.u_smoother.r15_*
      u_phase_path.u_interp.* u_phase_path.g_group*.u_trig.*}]] data \
    "fanout to the rotators" [list -from [get_cells u_phase_path.u_fanout.*]] data \
    "SRAM read" [list -from $macros] data \
    "SRAM write" [list -to $macros] data \
    {*}$ports \
    "scan stitch" [list -to [get_pins -of_objects [all_registers] -filter "name == SI"]] all]
} else {
  set classes [list "scan shift" [list -from [all_registers] -to [all_registers]] all {*}$ports]
}

# The command path runs from the R1 registers through the address decode and the read multiplexer to the packet
# unit's reply bits (the low 64 of r2_data, since the bits above pass through), error flags and configuration.
# The slip monitor is in the layout from revision 1 on, which PATH_CLASSES_REVISION gives (0 by default), and
# there every one of its patterns must match.
set revision [expr {[info exists ::env(PATH_CLASSES_REVISION)] ? $::env(PATH_CLASSES_REVISION) : 0}]
if {$revision ni {0 1 2}} {
  error "path classes: PATH_CLASSES_REVISION is $revision, not 0, 1 or 2"
}
if {$mode eq "func"} {
  set command_starts [get_cells -quiet u_input_stage.r1_*]
  set command_ends {}
  foreach inst [get_cells -quiet {u_packet.r2_data* u_packet.error_flags* u_packet.cfg_*}] {
    if {![regexp {^u_packet\.r2_data\[(\d+)\]} [get_full_name $inst] -> bit] || $bit < 64} {
      lappend command_ends {*}[get_pins -of_objects $inst -filter "name == D"]
    }
  }
  if {[llength $command_starts] == 0 || [llength $command_ends] == 0} {
    error "path classes: [llength $command_starts] R1 registers and [llength $command_ends] packet unit data pins"
  }
  lappend classes "command path" [list -from $command_starts -to $command_ends] data

  # Every pin of the monitor off the clock network, for paths into and out of it, and the data pins of the two
  # packet registers that it adds.
  if {$revision >= 1} {
    set slip_pins {}
    foreach pattern {u_slip_monitor.* u_packet.cfg_slip_limit* u_packet.error_flags[5]*} {
      set cells [get_cells -quiet $pattern]
      if {[llength $cells] == 0} {
        error "path classes: no cell $pattern in a revision $revision layout"
      }
      if {$pattern eq "u_slip_monitor.*"} {
        foreach pin [get_pins -of_objects $cells] {
          if {![get_property $pin is_clock]} {
            lappend slip_pins $pin
          }
        }
      } else {
        lappend slip_pins {*}[get_pins -of_objects $cells -filter "name == D"]
      }
    }
    lappend classes "slip monitor" [list -through $slip_pins] data
  }
}

# UNIT CLASSES
# The classes above keep the rules of the earlier run records. Those below take the other endpoints by their unit,
# and the fan-out of the registered reset and the data inputs of the rotators by their start.

proc cells_of {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {[llength $found] == 0} {
      error "path classes: no cell $pattern in the layout"
    }
    lappend cells {*}$found
  }
  return $cells
}

set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates] == 0} {
  error "path classes: no clock gate in the layout"
}
set recorded [expr {[llength $classes] / 3}]
if {$mode eq "func"} {
  set strobes {}
  foreach cell [cells_of u_phase_path.*] {
    if {[regexp {^u_phase_path\.[^.]+$} [get_full_name $cell]]} {
      lappend strobes $cell
    }
  }
  set rotators [cells_of g_lane*.u_rotator.*]
  lappend classes \
    "clock gate enables" [list -to $gates] data \
    "registered reset" [list -from [cells_of u_input_stage.rst_q*]] data \
    "pilot extraction" [list -to [cells_of {u_phase_path.u_prbs.* u_phase_path.u_angle_a.* u_phase_path.u_angle_b.*}]] \
      data \
    "phase path strobes" [list -to $strobes] data \
    "unwrap increments" [list -to [cells_of u_phase_path.u_unwrap.*]] data \
    "window and lookahead" [list -to [cells_of {u_phase_path.u_window.* u_phase_path.u_lookahead.*}]] data \
    "variance stages" [list -to [cells_of u_phase_path.u_variance.*]] data \
    "tap table" [list -to [cells_of u_phase_path.u_coef_table.*]] data \
    "Wiener smoother" [list -to [cells_of u_phase_path.u_smoother.*]] data \
    "packet unit" [list -to [cells_of u_packet.*]] data \
    "delay line" [list -to [cells_of u_delay_line.*]] data \
    "delay line to the rotators" [list -from [cells_of u_delay_line.*] -to $rotators] data \
    "rotator sums" [list -to $rotators] data \
    "output stage" [list -to [cells_of u_output_stage.*]] data
} else {
  lappend classes \
    "scan inputs" [list -from [get_ports scan_in*]] all \
    "clock gate enables" [list -to $gates] data
}

# A class named in PATH_CLASSES_DROP is left out, so that its endpoints have none. Only the fault case of the
# make target sets it.
if {[info exists ::env(PATH_CLASSES_DROP)]} {
  set index [lsearch -exact [lmap {name options kind} $classes {set name}] $::env(PATH_CLASSES_DROP)]
  if {$index < 0} {
    error "path classes: no class $::env(PATH_CLASSES_DROP) to drop"
  }
  set classes [lreplace $classes [expr {3 * $index}] [expr {3 * $index + 2}]]
  if {$index < $recorded} {
    incr recorded -1
  }
}

proc path_kinds {end} {
  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  set through [expr {[get_property $start is_port] && [get_property $endpoint is_port]}]
  set scan [expr {![get_property $endpoint is_port] && [get_property $endpoint name] eq "SI"}]
  set kinds all
  if {$through} {
    lappend kinds through
  } elseif {!$scan} {
    lappend kinds data
  }
  return $kinds
}

proc kept {end kind} {
  expr {$kind in [path_kinds $end]}
}

# Slack as sign-off counts it. Sign-off times an output delay from the reference pin's arrival on the same side
# as the data, where the layout tool takes the other side and then credits only the shared part of the two clock
# paths. On output ports the difference between the two readings is added back.
proc signoff_slack {end} {
  set slack [get_property $end slack]
  if {[$end is_output_delay]} {
    set reference [get_property $end endpoint_clock_pin]
    set slack [expr {$slack + [get_property $reference arrival_max_rise] - [get_property $reference arrival_min_rise] \
      - abs([$end crpr]) * 1e12}]
  }
  return $slack
}

# The three worst endpoints of a class, as {slack end}. Scan inputs can crowd out the data pins and output ports
# gain by the rule above, so the search widens until no path that was left out can be worse than the third.
proc class_ends {options side kind} {
  set count 500
  while 1 {
    set all [find_timing_paths {*}$options -path_delay $side -group_path_count $count -endpoint_path_count 1]
    set ends {}
    set groups {}
    foreach end $all {
      dict lappend groups [$end path_group_name] [get_property $end slack]
      if {[kept $end $kind]} {
        lappend ends [list [signoff_slack $end] $end]
      }
    }
    set ends [lrange [lsort -real -index 0 $ends] 0 2]
    set bound ""
    dict for {group slacks} $groups {
      if {[llength $slacks] >= $count} {
        set last [tcl::mathfunc::max {*}$slacks]
        set bound [expr {$bound eq "" ? $last : min($bound, $last)}]
      }
    }
    if {$bound eq "" || ([llength $ends] == 3 && [lindex $ends end 0] <= $bound)} {
      return $ends
    }
    set count [expr {$count * 4}]
  }
}

# PATH SUMMARY

proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Name and cell of a path point, as the timing report gives them.
proc point_name {pin} {
  if {[get_property $pin is_port]} {
    return "[get_full_name $pin] (port)"
  }
  return "[get_full_name $pin] ([get_property [get_property $pin instance] ref_name])"
}

# Arrival of the rising edge midway between early and late, so that the derates cancel.
proc middle {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc place_of {pin} {
  set block [ord::get_db_block]
  set box [[$block findInst [get_full_name [get_property $pin instance]]] getBBox]
  set unit [$block getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

proc summarize {end check side} {
  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  set points [get_property $end points]
  set first [get_property [lindex $points 0] arrival]
  set crpr [expr {abs([$end crpr]) * 1e12}]
  set capture [expr {[$end target_clk_delay] * 1e12}]
  set port [expr {[get_property $start is_port] || [get_property $endpoint is_port]}]

  # Clock
  # Skew is taken between the midway arrivals, and the rest of the clock paths' share is the derates less CRPR.
  set lines [list "start [point_name $start] at [format %.1f $first] ps" "end [point_name $endpoint]"]
  if {$port} {
    lappend lines [format "capture clock %.1f ps" $capture]
    if {[$end is_output_delay]} {
      lappend lines [format "the layout tool reads %+.1f ps, %.1f ps less than sign-off counts it" \
        [get_property $end slack] [expr {[signoff_slack $end] - [get_property $end slack]}]]
    }
  } else {
    set launch_pin [clock_pin [get_property $start instance]]
    set launch [get_property $launch_pin arrival_${side}_rise]
    set capture_pin [get_property $end endpoint_clock_pin]
    set skew [expr {[middle $capture_pin] - [middle $launch_pin]}]
    set derates [expr {abs($launch - [middle $launch_pin]) + abs($capture - [middle $capture_pin]) - $crpr}]
    lappend lines [format "launch clock %.1f ps, capture clock %.1f ps, skew %+.1f ps, clock derates less\
      CRPR %.1f ps" $launch $capture $skew $derates]
    set start_cell [get_property [get_property $start instance] ref_name]
  }

  # Data path
  set cells 0.0
  set wires 0.0
  set repeaters 0.0
  set stages 0
  set steps {}
  set distance 0.0
  set previous $first
  set last_place ""
  if {![get_property $start is_port]} {
    set last_place [place_of $start]
  }
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set step [expr {[get_property $point arrival] - $previous}]
    set previous [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr stages
      set cells [expr {$cells + $step}]
      set inst [get_property $pin instance]
      if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        set repeaters [expr {$repeaters + $step}]
      }
      lappend steps [list $step "[point_name $pin]"]
    } else {
      set wires [expr {$wires + $step}]
      if {$step >= 1.0} {
        lappend steps [list $step "wire to [point_name $pin]"]
      }
      if {![get_property $pin is_port]} {
        set place [place_of $pin]
        if {$last_place ne ""} {
          set distance [expr {$distance + abs([lindex $place 0] - [lindex $last_place 0]) + \
            abs([lindex $place 1] - [lindex $last_place 1])}]
        }
        set last_place $place
      }
    }
  }
  set data [expr {$cells + $wires}]
  lappend lines [format "data path %.1f ps over %.0f um: stages %d, cells %.1f ps (buffers and inverters\
    %.1f ps), wires %.1f ps" $data $distance $stages $cells $repeaters $wires]
  set main [lrange [lsort -real -decreasing -index 0 $steps] 0 3]
  foreach step $steps {
    if {$step in $main} {
      lappend lines [format "  %6.1f ps %s" {*}$step]
    }
  }

  # Limit
  # The largest part against the slack: the port budget, the macro's clock-to-output, skew, the derates on the
  # unshared clock paths, or the data path by its wires or its depth.
  set macro_end [expr {![get_property $endpoint is_port] && \
    [get_property [get_property $endpoint instance] ref_name] eq $::env(SRAM_MASTER)}]
  if {$port} {
    set limit "port budget"
  } elseif {$check eq "setup" && $start_cell eq $::env(SRAM_MASTER)} {
    set limit [format "SRAM clock-to-output (%.1f ps)" [expr {$first - $launch}]]
  } elseif {$check eq "setup" && $skew < -25.0} {
    set limit [format "skew (%+.1f ps%s)" $skew [expr {$macro_end ? ", the SRAM clock lead" : ""}]]
  } elseif {$check eq "setup" && $wires + $repeaters > 0.3 * $data} {
    set limit [format "wire (%.0f%% of the data path in wires and repeaters)" \
      [expr {100.0 * ($wires + $repeaters) / $data}]]
  } elseif {$check eq "setup"} {
    set limit "logic depth ($stages stages)"
  } else {
    set from_clock [expr {$first - $launch + $data}]
    set check_time [expr {[get_property $end required] - $capture + $crpr}]
    lappend lines [format "hold budget: %.1f ps from the launching clock pin against skew %+.1f ps, derates %.1f ps,\
      hold time and uncertainty %.1f ps" $from_clock $skew $derates $check_time]
    set largest [lindex [lsort -real -decreasing -index 0 [list [list $skew skew] [list $derates derates] \
      [list $check_time check]]] 0 1]
    set lead [expr {$start_cell eq $::env(SRAM_MASTER) ? ", the SRAM clock lead" : ""}]
    set cell_count [expr {$stages == 1 ? "1 cell" : "$stages cells"}]
    set limit [dict get [list \
      skew [format "skew (%+.1f ps%s)" $skew $lead] \
      derates [format "derates on the unshared clock paths (%.1f ps)" $derates] \
      check [format "short data path (%s) against the hold time (%.1f ps with uncertainty)" $cell_count $check_time]] \
      $largest]
  }
  lappend lines "limit $limit"
  return $lines
}

# SIGN-OFF SLACK BY ENDPOINT
# The sign-off run's table of every endpoint's slack for this mode and corner, in ns, to set beside each endpoint
# listed here.

set table [file join [file dirname $::env(REPORT_JSON)] timing $mode $corner sta.tsv]
if {![file isfile $table]} {
  error "path classes: $table is missing"
}
set signoff_ends {}
set signoff_starts {}
set channel [open $table]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side} {
    set endpoint [lindex $fields 5]
    set slack [expr {1000.0 * [lindex $fields 4]}]
    if {![dict exists $signoff_ends $endpoint] || $slack < [dict get $signoff_ends $endpoint]} {
      dict set signoff_ends $endpoint $slack
      dict set signoff_starts $endpoint [lindex $fields 6]
    }
  }
}
close $channel
if {[dict size $signoff_ends] == 0} {
  error "path classes: $table holds no $side slack"
}

# ENDPOINTS BY CLASS
# Every endpoint takes the class of the first rule that its own worst path matches. The port classes are tried
# first, so that an output port never goes to the unit whose register drives it, and the rest in the order of the
# list. A cell in a rule stands for its pins, as in find_timing_paths. Sign-off must time the same endpoints.

proc names_of {objects} {
  set names {}
  foreach object $objects {
    dict set names [get_full_name $object] 1
  }
  return $names
}

proc any_in {names set} {
  foreach name $names {
    if {[dict exists $set $name]} {
      return 1
    }
  }
  return 0
}

proc pin_names {pin} {
  if {[get_property $pin is_port]} {
    return [list [get_full_name $pin]]
  }
  list [get_full_name $pin] [get_full_name [get_property $pin instance]]
}

set port_classes {}
foreach {name options kind} $ports {
  lappend port_classes $name
}
set rules {}
set later {}
foreach {name options kind} $classes {
  set rule [dict create name $name kind $kind]
  foreach {option objects} $options {
    dict set rule [string range $option 1 end] [names_of $objects]
  }
  if {$name in $port_classes} {
    lappend rules $rule
  } else {
    lappend later $rule
  }
}
lappend rules {*}$later

proc class_of {end rules} {
  set kinds [path_kinds $end]
  set from [pin_names [get_property $end startpoint]]
  set to [pin_names [get_property $end endpoint]]
  set through {}
  foreach rule $rules {
    if {[dict get $rule kind] ni $kinds} {
      continue
    }
    if {[dict exists $rule from] && ![any_in $from [dict get $rule from]]} {
      continue
    }
    if {[dict exists $rule to] && ![any_in $to [dict get $rule to]]} {
      continue
    }
    if {[dict exists $rule through]} {
      if {[llength $through] == 0} {
        foreach point [get_property $end points] {
          lappend through [get_full_name [get_property $point pin]]
        }
      }
      if {![any_in $through [dict get $rule through]]} {
        continue
      }
    }
    return [dict get $rule name]
  }
  return ""
}

# The worst path of every endpoint, with a group count that no group fills
set count 20000
while 1 {
  set every [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1]
  set sizes {}
  foreach end $every {
    dict incr sizes [$end path_group_name]
  }
  if {[tcl::mathfunc::max 0 {*}[dict values $sizes]] < $count} {
    break
  }
  set count [expr {$count * 4}]
}

set held {}
set class_at {}
set unclassed {}
foreach end $every {
  set endpoint [get_full_name [get_property $end endpoint]]
  set class [class_of $end $rules]
  if {$class eq ""} {
    lappend unclassed "$endpoint from [get_full_name [get_property $end startpoint]]"
    continue
  }
  dict set class_at $endpoint $class
  dict lappend held $class [list [signoff_slack $end] $end]
}
if {[llength $unclassed] > 0} {
  foreach entry [lrange $unclassed 0 9] {
    puts "no class: $entry"
  }
  error "path classes: [llength $unclassed] of [llength $every] endpoints match no class, among them\
    [lindex $unclassed 0]"
}
foreach endpoint [dict keys $signoff_ends] {
  if {![dict exists $class_at $endpoint]} {
    error "path classes: sign-off times $endpoint, which the layout tool does not"
  }
}
if {[dict size $class_at] != [dict size $signoff_ends]} {
  error "path classes: the layout tool times [dict size $class_at] endpoints and sign-off [dict size $signoff_ends]"
}

# REPORT

# A recorded class is still headed by the worst path that its rule matches, as in the earlier records, even where
# another path into that endpoint is worse and gives the endpoint to another class. A unit class is headed by the
# worst of the endpoints that it holds.

set channel [open $::env(FIGURES_FILE) w]
puts $channel "[string toupper $mode] MODE, $check at $corner"
set index 0
foreach {name options kind} $classes {
  if {$index == $recorded && $mode eq "func" && $revision == 0} {
    puts $channel ""
    puts $channel "slip monitor: skipped, the layout is of revision 0"
  }
  set holds [expr {[dict exists $held $name] ? [llength [dict get $held $name]] : 0}]
  if {$index < $recorded} {
    set ends [class_ends $options $side $kind]
    if {[llength $ends] == 0} {
      error "path classes: no $check path in class $name"
    }
  } elseif {$holds > 0} {
    set ends [lrange [lsort -real -index 0 [dict get $held $name]] 0 2]
  } else {
    set ends {}
  }
  incr index
  puts $channel ""
  if {[llength $ends] == 0} {
    puts $channel "$name: no endpoint"
    continue
  }
  set worst [lindex $ends 0 1]
  puts $channel [format "%s: worst %s slack %+.1f ps, %d endpoint%s" $name $check [lindex $ends 0 0] $holds \
    [expr {$holds == 1 ? "" : "s"}]]
  foreach entry $ends {
    lassign $entry slack end
    set endpoint [get_full_name [get_property $end endpoint]]
    if {![dict exists $signoff_ends $endpoint]} {
      error "path classes: sign-off gives no $check slack at $endpoint"
    }
    set holder [dict get $class_at $endpoint]
    puts $channel [format "  endpoint %+.1f ps (sign-off %+.1f ps) %s%s" $slack [dict get $signoff_ends $endpoint] \
      $endpoint [expr {$holder eq $name ? "" : ", held by $holder"}]]
  }
  foreach line [summarize $worst $check $side] {
    puts $channel "  $line"
  }
}

puts $channel ""
puts $channel "endpoints: [dict size $class_at], as many as sign-off times, each in exactly one class and none\
  unclassed"

# SIGN-OFF CROSS-CHECK
# The worst slack over every endpoint must equal the sign-off run's figure for this mode and corner. Where
# sign-off finds it at another endpoint, that endpoint is named with the class it has here.

lassign [lindex [lsort -real -index 0 [concat {*}[dict values $held]]] 0] worst worst_end
set channel_json [open $::env(REPORT_JSON)]
set report [read $channel_json]
close $channel_json
set key ${check}_slack_${mode}_${corner}_ns
if {![regexp "\"$key\"\\s*:\\s*(\[-+0-9.eE\]+)" $report -> reported]} {
  error "path classes: $::env(REPORT_JSON) has no figure $key"
}
set difference [expr {$worst - 1000.0 * $reported}]
set worst_endpoint [get_full_name [get_property $worst_end endpoint]]
puts $channel ""
puts $channel [format "worst %s slack %+.1f ps, class %s" $check $worst [dict get $class_at $worst_endpoint]]
puts $channel "  start [get_full_name [get_property $worst_end startpoint]]"
puts $channel "  end $worst_endpoint"
set signoff_worst [lindex [lsort -stride 2 -index 1 -real $signoff_ends] 0]
if {$signoff_worst eq $worst_endpoint} {
  puts $channel [format "sign-off %s = %+.1f ps at the same endpoint, difference %.2f ps" $key \
    [expr {1000.0 * $reported}] $difference]
} else {
  puts $channel [format "sign-off %s = %+.1f ps from %s to %s, class %s, difference %.2f ps" $key \
    [expr {1000.0 * $reported}] [dict get $signoff_starts $signoff_worst] $signoff_worst \
    [dict get $class_at $signoff_worst] $difference]
}
close $channel
if {abs($difference) > 1.0} {
  error [format "path classes: worst %s slack %+.2f ps differs from sign-off's %+.2f ps by more than 1 ps" $check \
    $worst [expr {1000.0 * $reported}]]
}
puts "path classes: $mode $corner written to $::env(FIGURES_FILE)"
