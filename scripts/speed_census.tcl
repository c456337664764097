# LAYOUT AND LIBRARIES
# One mode and corner a session: setup at SS, hold at FF.

set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift} || $corner ni {SS FF}} {
  error "speed census: mode $mode at $corner is not timed here"
}
set check [dict get {SS setup FF hold} $corner]
set side [dict get {setup max hold min} $check]
foreach input [list $::env(ODB_FILE) $::env(SPEF_FILE) $::env(SDC_FILE) $::env(RELEASED_SDC_FILE) $::env(REPORT_JSON)] {
  if {![file isfile $input]} {
    error "speed census: $input is missing"
  }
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

proc read_constraints {sdc} {
  read_spef $::env(SPEF_FILE)
  set ::SIGNOFF_MODE $::mode
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
}

read_constraints $::env(SDC_FILE)
set clock [get_clocks [dict get {func clk shift scan_clk} $mode]]
set reference [dict get [at_mean_arrival [get_full_name $clock]] -reference_pin]

set channel [open $::env(CENSUS_FILE).part w]
puts $channel "session $mode $corner $check"
puts $channel "layout [file normalize $::env(ODB_FILE)]"
puts $channel "spef [file normalize $::env(SPEF_FILE)]"
puts $channel "sdc [file normalize $::env(SDC_FILE)]"
puts $channel [format "period %s %.1f" [get_full_name $clock] [get_property $clock period]]
puts $channel "reference_pin [get_full_name $reference]"

# CLASSES
# The classes of the path class report, each a test on the worst path of one endpoint. An endpoint whose path
# meets several tests is counted in the first of this order: port paths, the scan stitch, the classes named by
# both ends or by a pin on the path, then those named by one end in the order of that report, and last "other".

proc names {objects} {
  set result {}
  foreach object $objects {
    dict set result [get_full_name $object] 1
  }
  return $result
}

set clock_sources [get_property [all_clocks] sources]
set inputs {}
foreach port [all_inputs] {
  if {$port ni $clock_sources} {
    dict set inputs [get_full_name $port] 1
  }
}
set macros [names [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]]
if {[dict size $macros] == 0} {
  error "speed census: no $::env(SRAM_MASTER) in the layout"
}

if {$mode eq "func"} {
  set unwrap [names [get_cells u_phase_path.u_unwrap.unwrapped*]]
  set variance [names [get_cells {u_phase_path.u_variance.accumulator1* u_phase_path.u_variance.accumulator7*
    u_phase_path.u_variance.step_sum*}]]
  set smoothed [names [get_cells {u_phase_path.u_smoother.r15_* u_phase_path.u_interp.* u_phase_path.g_group*.u_trig.*}]]
  set fanout [names [get_cells u_phase_path.u_fanout.*]]

  # Command path: R1 registers to the packet unit's reply bits (the low 64 of r2_data), error flags and configuration
  set command_starts [names [get_cells -quiet u_input_stage.r1_*]]
  set command_ends {}
  foreach inst [get_cells -quiet {u_packet.r2_data* u_packet.error_flags* u_packet.cfg_*}] {
    if {![regexp {^u_packet\.r2_data\[(\d+)\]} [get_full_name $inst] -> bit] || $bit < 64} {
      foreach pin [get_pins -of_objects $inst -filter "name == D"] {
        dict set command_ends [get_full_name $pin] 1
      }
    }
  }
  if {[dict size $command_starts] == 0 || [dict size $command_ends] == 0} {
    error "speed census: [dict size $command_starts] R1 registers and [dict size $command_ends] packet unit data pins"
  }

  # Slip monitor of revision 1: its pins off the clock network and the data pins of its two packet registers
  set revision [expr {[info exists ::env(PATH_CLASSES_REVISION)] ? $::env(PATH_CLASSES_REVISION) : 0}]
  if {$revision ni {0 1}} {
    error "speed census: PATH_CLASSES_REVISION is $revision, not 0 or 1"
  }
  set slip_pins {}
  if {$revision == 1} {
    foreach pattern {u_slip_monitor.* u_packet.cfg_slip_limit* u_packet.error_flags[5]*} {
      set cells [get_cells -quiet $pattern]
      if {[llength $cells] == 0} {
        error "speed census: no cell $pattern in a revision 1 layout"
      }
      if {$pattern eq "u_slip_monitor.*"} {
        foreach pin [get_pins -of_objects $cells] {
          if {![get_property $pin is_clock]} {
            dict set slip_pins [get_full_name $pin] 1
          }
        }
      } else {
        dict for {pin _} [names [get_pins -of_objects $cells -filter "name == D"]] {
          dict set slip_pins $pin 1
        }
      }
    }
  }
  set order {port_to_port input_ports output_ports scan_stitch command_path slip_monitor unwrap_loop
    variance_accumulators smoothed_phase fanout_to_rotators sram_read sram_write}
} else {
  set registers [names [all_registers]]
  set order {port_to_port input_ports output_ports scan_shift}
}
puts $channel "classes [join $order] other"

proc instance_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  get_full_name [get_property $pin instance]
}

# Every class that the path falls in, in the order above
proc classes_of {end} {
  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  set from_input [dict exists $::inputs [get_full_name $start]]
  set to_output [get_property $endpoint is_port]
  set to_scan [expr {!$to_output && [get_property $endpoint name] eq "SI"}]
  set data [expr {!($from_input && $to_output) && !$to_scan}]
  set from [instance_of $start]
  set to [instance_of $endpoint]
  set found {}
  foreach class $::order {
    switch $class {
      port_to_port {set hit [expr {$from_input && $to_output}]}
      input_ports {set hit [expr {$data && $from_input}]}
      output_ports {set hit [expr {$data && $to_output && ![get_property $start is_port]}]}
      scan_stitch {set hit $to_scan}
      command_path {set hit [expr {$data && [dict exists $::command_starts $from] && \
        [dict exists $::command_ends [get_full_name $endpoint]]}]}
      slip_monitor {
        set hit 0
        if {$data && [dict size $::slip_pins] > 0} {
          foreach point [get_property $end points] {
            if {[dict exists $::slip_pins [get_full_name [get_property $point pin]]]} {
              set hit 1
              break
            }
          }
        }
      }
      unwrap_loop {set hit [expr {$data && [dict exists $::unwrap $to]}]}
      variance_accumulators {set hit [expr {$data && [dict exists $::variance $to]}]}
      smoothed_phase {set hit [expr {$data && [dict exists $::smoothed $from]}]}
      fanout_to_rotators {set hit [expr {$data && [dict exists $::fanout $from]}]}
      sram_read {set hit [expr {$data && [dict exists $::macros $from]}]}
      sram_write {set hit [expr {$data && [dict exists $::macros $to]}]}
      scan_shift {set hit [expr {[dict exists $::registers $from] && [dict exists $::registers $to]}]}
    }
    if {$hit} {
      lappend found $class
    }
  }
  return $found
}

# Slack as sign-off counts it. On output ports sign-off times the output delay from the reference pin's arrival on
# the same side as the data, where the layout tool takes the other side and credits only the shared part of the
# two clock paths, so the difference between the two readings is added back.
proc signoff_slack {end} {
  set slack [get_property $end slack]
  if {[$end is_output_delay]} {
    set reference [get_property $end endpoint_clock_pin]
    set slack [expr {$slack + [get_property $reference arrival_max_rise] - [get_property $reference arrival_min_rise] \
      - abs([$end crpr]) * 1e12}]
  }
  return $slack
}

# ENDPOINTS
# The worst path of every timed endpoint. Setup lists the failing ones and hold those under the +7.9 ps floor,
# and both keep every class's worst path, failing or not.

set floor [dict get {setup 0.0 hold 7.9} $check]
set worst {}
set timed 0
set failing 0
set below 0
set grade_slack {}
foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
  incr timed
  set slack [signoff_slack $end]
  dict set grade_slack [get_full_name [get_property $end endpoint]] $slack
  set found [classes_of $end]
  set class [expr {[llength $found] == 0 ? "other" : [lindex $found 0]}]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $end]
  }
  if {$slack < 0.0} {
    incr failing
  }
  if {$slack < $floor} {
    incr below
    puts $channel [format "endpoint %.2f %s %s %s" $slack $class [expr {[llength $found] > 1 ? [join $found ,] : "-"}] \
      [get_full_name [get_property $end endpoint]]]
  }
}
puts $channel "timed $timed failing $failing below $below"

# WORST PATH OF EACH CLASS

proc middle {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Read data of the register file is launched by its read clock.
proc clock_pin_of {pin} {
  set inst [get_property $pin instance]
  if {[get_property $inst ref_name] eq $::env(SRAM_MASTER)} {
    set pins [get_pins -of_objects $inst -filter "name == rclk"]
  } else {
    set pins [get_pins -of_objects $inst -filter "is_register_clock"]
  }
  if {[llength $pins] != 1} {
    error "speed census: [llength $pins] clock pins at [get_full_name $inst]"
  }
  return [lindex $pins 0]
}

proc vt_of {inst} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $inst ref_name] -> suffix]} {
    return [dict get {R rvt L lvt SL slvt} $suffix]
  }
  return other_vt
}

proc fanout_of {net} {
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
    [llength [get_ports -quiet -of_objects $net]]}
}

proc cell_of {pin} {
  expr {[get_property $pin is_port] ? "port" : [get_property [get_property $pin instance] ref_name]}
}

proc describe {class slack end} {
  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  set points [get_property $end points]
  set first [get_property [lindex $points 0] arrival]
  set fields [list class $class slack [format %.2f $slack] tool_slack [format %.2f [get_property $end slack]] \
    start [get_full_name $start] start_cell [cell_of $start] end [get_full_name $endpoint] end_cell [cell_of $endpoint]]

  # Clock ends
  # Ports take the reference pin of the port delays as their register. Skew is taken between the midway arrivals,
  # where the derates cancel.
  set launch_pin [expr {[get_property $start is_port] ? $::reference : [clock_pin_of $start]}]
  set capture_pin [expr {[get_property $endpoint is_port] ? $::reference : [get_property $end endpoint_clock_pin]}]
  set launch [get_property $launch_pin arrival_${::side}_rise]
  set capture [expr {[$end target_clk_delay] * 1e12}]
  set skew [expr {[middle $capture_pin] - [middle $launch_pin]}]
  set clock_to_output [expr {[get_property $start is_port] ? 0.0 : $first - $launch}]
  lappend fields launch_clock [format %.2f $launch] capture_clock [format %.2f $capture] skew [format %.2f $skew] \
    crpr [format %.2f [expr {abs([$end crpr]) * 1e12}]] clock_to_output [format %.2f $clock_to_output]

  # Data path
  # The launching register's output is the first point, so the depth counts the cells after it.
  set cells 0.0
  set wires 0.0
  set depth 0
  set repeaters 0
  set vt {rvt 0 lvt 0 slvt 0 other_vt 0}
  set net [expr {[get_property $start is_port] ? [get_nets -of_objects $start] : [get_property $start net]}]
  set widest [list [fanout_of $net] [get_full_name $net]]
  set previous $first
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set step [expr {[get_property $point arrival] - $previous}]
    set previous [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set cells [expr {$cells + $step}]
      incr depth
      set inst [get_property $pin instance]
      if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        incr repeaters
      }
      dict incr vt [vt_of $inst]
      set net [get_property $pin net]
      set count [fanout_of $net]
      if {$count > [lindex $widest 0]} {
        set widest [list $count [get_full_name $net]]
      }
    } else {
      set wires [expr {$wires + $step}]
    }
  }
  lappend fields cell_delay [format %.2f $cells] wire_delay [format %.2f $wires] depth $depth repeaters $repeaters \
    {*}$vt fanout [lindex $widest 0] fanout_net [lindex $widest 1]
  return $fields
}

foreach class [concat $order other] {
  if {[dict exists $worst $class]} {
    puts $channel "worst [describe $class {*}[dict get $worst $class]]"
  }
}

# RELEASED CONSTRAINTS
# The same layout with the released constraints read over the grade's. Its worst slack must equal release 1.2's
# sign-off figure for this mode and corner, which shows that the session times the layout as sign-off does. Each
# endpoint is also set beside sign-off's own slack there, and that difference, added to the grade's slack, gives a
# second count of the endpoints under the floor.

set table [file join [file dirname $::env(REPORT_JSON)] timing $mode $corner sta.tsv]
if {![file isfile $table]} {
  error "speed census: $table is missing"
}
set signoff_ends {}
set table_channel [open $table]
while {[gets $table_channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side} {
    set endpoint [lindex $fields 5]
    set slack [expr {1000.0 * [lindex $fields 4]}]
    if {![dict exists $signoff_ends $endpoint] || $slack < [dict get $signoff_ends $endpoint]} {
      dict set signoff_ends $endpoint $slack
    }
  }
}
close $table_channel

read_constraints $::env(RELEASED_SDC_FILE)
set clock [get_clocks [dict get {func clk shift scan_clk} $mode]]
set released ""
set largest {0.0 -}
set differing 0
set calibrated 0
foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
  set slack [signoff_slack $end]
  if {$released eq "" || $slack < $released} {
    set released $slack
  }
  set endpoint [get_full_name [get_property $end endpoint]]
  if {![dict exists $signoff_ends $endpoint] || ![dict exists $grade_slack $endpoint]} {
    error "speed census: $endpoint is timed with the released constraints but not by sign-off or with the grade's"
  }
  set difference [expr {[dict get $signoff_ends $endpoint] - $slack}]
  if {abs($difference) > 1.0} {
    incr differing
  }
  if {abs($difference) > abs([lindex $largest 0])} {
    set largest [list $difference $endpoint]
  }
  if {[dict get $grade_slack $endpoint] + $difference < $floor} {
    incr calibrated
  }
}
set report_channel [open $::env(REPORT_JSON)]
set report [read $report_channel]
close $report_channel
set key ${check}_slack_${mode}_${corner}_ns
if {![regexp "\"$key\"\\s*:\\s*(\[-+0-9.eE\]+)" $report -> reported]} {
  error "speed census: $::env(REPORT_JSON) has no figure $key"
}
set reported [expr {1000.0 * $reported}]
puts $channel [format "released %s %.1f worst %.2f signoff %.2f" [get_full_name $clock] [get_property $clock period] \
  $released $reported]
puts $channel [format "signoff_difference %d %d %.2f %s calibrated %d" [dict size $signoff_ends] $differing \
  {*}$largest $calibrated]
if {abs($released - $reported) > 1.0} {
  error [format "speed census: with the released constraints the worst %s slack is %+.2f ps, sign-off's %+.2f ps" \
    $check $released $reported]
}

puts $channel "end"
close $channel
file rename -force $::env(CENSUS_FILE).part $::env(CENSUS_FILE)
puts "speed census: $mode $corner written to $::env(CENSUS_FILE)"
