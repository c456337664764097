# LAYOUT AND LIBRARIES
# One corner a session: setup at SS, hold at FF.

set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  error "port arrivals: corner $corner is neither SS (setup) nor FF (hold)"
}
set check [dict get {SS setup FF hold} $corner]
set side [dict get {setup max hold min} $check]
set arrival $::env(PORT_ARRIVAL)
if {![string is double -strict $arrival]} {
  error "port arrivals: the chip's register arrival at $corner is '$arrival', not a number of ps"
}
foreach input [list $::env(ODB_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file isfile $input]} {
    error "port arrivals: $input is missing"
  }
}
if {[file mtime $::env(SPEF_FILE)] < [file mtime $::env(ODB_FILE)]} {
  error "port arrivals: $::env(SPEF_FILE) is older than the layout, so it was extracted from another one"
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

# PORTS

set inputs [get_ports {rst_n in_valid in_mark in_sof in_data*}]
set outputs [get_ports {in_ready out_valid out_mark out_sof out_data*}]
set chip_ports {}
foreach port [concat $inputs $outputs] {
  dict set chip_ports [get_full_name $port] 1
}

set delay_pattern [join {
  {^set_(?:input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{clk\}\]( -min| -max)?(?: -add_delay)?}
  {(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$}
} ""]

# Port delays as the SDC set them, {port {side {delay reference}}}. They are read back from the timing session, so
# the budgets are the SDC's own and every chip port must have both sides against one reference pin.
proc port_delays {file} {
  write_sdc $file
  set delays {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    if {![regexp $::delay_pattern $line -> delay limit reference port]} {
      close $channel
      error "port arrivals: $file: unparsed line: $line"
    }
    if {![dict exists $::chip_ports $port]} {
      continue
    }
    set sides [expr {$limit eq "" ? {max min} : [string trim $limit " -"]}]
    foreach delay_side $sides {
      if {[dict exists $delays $port $delay_side]} {
        close $channel
        error "port arrivals: $file: a second $delay_side delay at $port"
      }
      dict set delays $port $delay_side [list $delay $reference]
    }
  }
  close $channel
  foreach port [dict keys $::chip_ports] {
    foreach delay_side {max min} {
      if {![dict exists $delays $port $delay_side]} {
        error "port arrivals: $file: no $delay_side delay at $port"
      }
    }
  }
  return $delays
}

set own_delays [port_delays [file rootname $::env(PORTS_FILE)]_own.sdc]
set references {}
dict for {port sides} $own_delays {
  dict for {delay_side entry} $sides {
    dict set references [lindex $entry 1] 1
  }
}
set references [dict keys $references]
if {[llength $references] != 1 || [lindex $references 0] eq ""} {
  error "port arrivals: the chip ports' delays have the reference pins {$references}, not one"
}
set reference [get_pins [lindex $references 0]]

# WORST PATHS
# {slack start end} of the worst path of a group, one path an endpoint. Port-to-port paths count only in their own
# group.

proc worst {group port_to_port args} {
  set paths [find_timing_paths {*}$args -path_delay $::side -group_path_count 100000 -endpoint_path_count 1]
  set found {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {([get_property $start is_port] && [get_property $end is_port]) != $port_to_port} {
      continue
    }
    set slack [get_property $path slack]
    if {[llength $found] == 0 || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name $start] [get_full_name $end]]
    }
  }
  if {[llength $found] == 0} {
    error "port arrivals: no $::check path among the $group"
  }
  return $found
}

proc groups {} {
  dict create \
    input [worst "input ports" 0 -from $::inputs] \
    output [worst "output ports" 0 -to $::outputs] \
    port_to_port [worst "paths from rst_n to in_ready" 1 -from [get_ports rst_n] -to [get_ports in_ready]]
}

# Outputs and rst_n to in_ready come out lower here than in sign-off at the own mean. This session times an output
# delay's reference pin at its early arrival for setup and its late one for hold, so a port-to-port path pays the
# pin's whole early-to-late spread, where sign-off takes the pin on the side of the check. Inputs agree.
set own [groups]
set mean [mean_clock_arrival clk]
set reference_early [get_property $reference arrival_min_rise]
set reference_late [get_property $reference arrival_max_rise]

# CHIP REGISTERS AT A FIXED ARRIVAL
# An input launched by the chip's register at A arrives at budget + A. An output captured there needs an output
# delay of budget - A, because the port clock is ideal and its capture edge has no latency. Each delay replaces
# the SDC's own, so none is set with -add_delay.

set expected {}
set restated {}
dict for {port sides} $own_delays {
  set sign [dict get {input 1 output -1} [get_property [get_ports $port] direction]]
  dict for {delay_side entry} $sides {
    set delay [expr {[lindex $entry 0] + $sign * $arrival}]
    dict set expected $port $delay_side $delay
    dict lappend restated [list [get_property [get_ports $port] direction] $delay_side $delay] $port
  }
}
dict for {key ports} $restated {
  lassign $key direction delay_side delay
  set_${direction}_delay -clock clk -$delay_side $delay [get_ports $ports]
}

# Every delay must have been replaced, with no reference pin left, because a delay kept beside the new one would be
# timed as the worse of the two.
set fixed_delays [port_delays [file rootname $::env(PORTS_FILE)]_at_1_1.sdc]
dict for {port sides} $fixed_delays {
  dict for {delay_side entry} $sides {
    lassign $entry delay pin
    if {$pin ne "" || abs($delay - [dict get $expected $port $delay_side]) > 1e-3} {
      error "port arrivals: $port has the $delay_side delay {$entry} after the restatement, not\
        [dict get $expected $port $delay_side] without a reference pin"
    }
  }
}

set fixed [groups]

# FIGURES

set label [string tolower $corner]
set channel [open $::env(PORTS_FILE) w]
puts $channel [format "arrival_at_1_1_%s_ps %.1f" $label $arrival]
puts $channel [format "mean_arrival_%s_ps %.1f" $label $mean]
foreach group {input output port_to_port} {
  set before [lindex [dict get $own $group] 0]
  set after [lindex [dict get $fixed $group] 0]
  puts $channel [format "%s_%s_%s_ps %.1f" $group $check $label $before]
  puts $channel [format "%s_%s_%s_at_1_1_ps %.1f" $group $check $label $after]
  puts $channel [format "%s_%s_%s_change_ps %.1f" $group $check $label [expr {$after - $before}]]
}
close $channel

set channel [open [file rootname $::env(PORTS_FILE)].rpt w]
puts $channel "[string totitle $check] at $corner of the port paths, with the chip's registers at the block's own\
  mean clock arrival and at $arrival ps"
puts $channel "layout [file normalize $::env(ODB_FILE)]"
puts $channel "parasitics [file normalize $::env(SPEF_FILE)]"
puts $channel [format "mean clock arrival %.1f ps, port delays of the SDC from %s (early %.1f ps, late %.1f ps)" \
  $mean [get_full_name $reference] $reference_early $reference_late]
puts $channel ""
puts $channel [format "%-17s %-12s %9s  %-40s %s" paths arrival slack_ps start end]
foreach group {input output port_to_port} name {"input ports" "output ports" "rst_n to in_ready"} {
  foreach reading [list "own mean" "$arrival ps"] figures [list [dict get $own $group] [dict get $fixed $group]] {
    lassign $figures slack start end
    puts $channel [format "%-17s %-12s %+9.1f  %-40s %s" $name $reading $slack $start $end]
  }
}
close $channel
puts "port arrivals: $corner written to $::env(PORTS_FILE)"
