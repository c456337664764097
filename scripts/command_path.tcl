# LAYOUT AND LIBRARIES
# One mode and corner a session: setup at SS, hold at FF.

set mode $::env(MODE)
set corner $::env(CORNER)
set check [dict get {SS setup FF hold} $corner]
set side [dict get {setup max hold min} $check]
foreach input [list $::env(ODB_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file isfile $input]} {
    error "command path: $input is missing"
  }
}
if {[file mtime $::env(SPEF_FILE)] < [file mtime $::env(ODB_FILE)]} {
  error "command path: $::env(SPEF_FILE) is older than the layout, so it was extracted from another one"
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

# PARASITIC COVERAGE
# A SPEF of another layout leaves nets of this one without parasitics. Only drivers without a load (unused carry
# and SRAM outputs) may be left out, and an unconnected pin has the net NULL.

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split [string trim $annotation] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name] || [llength [get_pins -quiet $name]] != 1} {
    error "command path: unparsed line in the parasitic annotation report: $line"
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    error "command path: $name drives a load but has no parasitics in $::env(SPEF_FILE)"
  }
}

# REGISTERS
# The reply takes the low 64 bits of r2_data, and the bits above pass a packet beat through unchanged, so only the
# low 64 are reply bits. A register is known by its source name, the part of the instance name before the $.

proc source_name {inst} {
  set name [get_full_name $inst]
  if {![regexp {^([^$]+)(\$.*)?$} $name -> source]} {
    error "command path: unparsed register name $name"
  }
  return $source
}

set starts [get_cells -quiet u_input_stage.r1_*]
if {[llength $starts] == 0} {
  error "command path: no R1 register in the layout"
}
set reply {}
foreach inst [get_cells -quiet u_packet.r2_data*] {
  if {![regexp {^u_packet\.r2_data\[(\d+)\]$} [source_name $inst] -> bit]} {
    error "command path: unparsed register name [get_full_name $inst]"
  }
  if {$bit < 64} {
    lappend reply $inst
  }
}
set groups [list "reply bits" $reply "error flags" [get_cells -quiet u_packet.error_flags*] \
  configuration [get_cells -quiet u_packet.cfg_*]]

set group_of {}
set ends {}
foreach {group cells} $groups {
  set pins [get_pins -quiet -of_objects $cells -filter "name == D"]
  if {[llength $cells] == 0 || [llength $pins] != [llength $cells]} {
    error "command path: [llength $cells] registers and [llength $pins] data pins among the $group"
  }
  foreach inst $cells {
    dict set group_of [get_full_name $inst] $group
  }
  lappend ends {*}$pins
}

# PATHS
# One path for each endpoint, the worst from any R1 register.

set paths [find_timing_paths -from $starts -to $ends -path_delay $side -group_path_count 100000 \
  -endpoint_path_count 1]
if {[llength $paths] == 0} {
  error "command path: no $check path from the R1 registers to the packet unit"
}

proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "command path: [get_full_name $inst] has no clock pin"
}

# Arrival of the rising edge midway between early and late, so that the derates cancel.
proc middle {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Slack, cells and repeaters, data arrival, data path from the launching clock pin, skew, start and end.
proc describe {path side} {
  set start [get_property [get_property $path startpoint] instance]
  set end [get_property [get_property $path endpoint] instance]
  set cells 0
  set repeaters 0
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr cells
      set inst [get_property $pin instance]
      if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        incr repeaters
      }
    }
  }
  set launch [clock_pin $start]
  set arrival [get_property $path arrival]
  set data [expr {$arrival - [get_property $launch arrival_${side}_rise]}]
  set skew [expr {[middle [get_property $path endpoint_clock_pin]] - [middle $launch]}]
  list [get_property $path slack] $cells $repeaters $arrival $data $skew [source_name $start] [source_name $end]
}

set rows {}
foreach path $paths {
  set end [get_full_name [get_property [get_property $path endpoint] instance]]
  if {![dict exists $group_of $end]} {
    error "command path: endpoint $end is in no group"
  }
  lappend rows [list [dict get $group_of $end] {*}[describe $path $side]]
}
set rows [lsort -real -index 1 $rows]

# REPORT

set channel [open $::env(FIGURES_FILE) w]
puts $channel "[string toupper $mode] MODE, $check at $corner, R1 registers to the packet unit"
puts $channel "layout [file normalize $::env(ODB_FILE)]"
puts $channel "parasitics [file normalize $::env(SPEF_FILE)]"
puts $channel ""
puts $channel [format "%-14s %9s %9s %5s %10s  %-28s %s" group endpoints slack_ps cells arrival_ps start end]
foreach {group cells} $groups {
  set group_rows [lsearch -all -inline -index 0 -exact $rows $group]
  if {[llength $group_rows] == 0} {
    error "command path: no $check path to the $group"
  }
  lassign [lrange [lindex $group_rows 0] 1 end] slack depth repeaters arrival data skew start end
  puts $channel [format "%-14s %9s %+9.1f %5d %10.1f  %-28s %s" $group "[llength $group_rows]/[llength $cells]" \
    $slack $depth $arrival $start $end]
}
puts $channel ""
puts $channel "worst paths (cells: all of them, then buffers and inverters; data: from the launching clock pin)"
puts $channel [format "%-14s %9s %8s %10s %8s %8s  %-28s %s" group slack_ps cells arrival_ps data_ps skew_ps start end]
foreach row [lrange $rows 0 4] {
  lassign $row group slack depth repeaters arrival data skew start end
  puts $channel [format "%-14s %+9.1f %4d/%-3d %10.1f %8.1f %+8.1f  %-28s %s" $group $slack $depth $repeaters \
    $arrival $data $skew $start $end]
}
close $channel
puts "command path: $mode $corner written to $::env(FIGURES_FILE)"
