# LAYOUT AND LIBRARIES
# One corner a session: setup at SS, hold at FF, in the functional mode.

set mode $::env(MODE)
set corner $::env(CORNER)
set side [dict get {SS max FF min} $corner]
foreach input [list $::env(ODB_FILE) $::env(SPEF_FILE) $::env(SDC_FILE) $::env(ECO_CHANGES)] {
  if {![file isfile $input]} {
    error "eco endpoints: $input is missing"
  }
}
if {[file mtime $::env(SPEF_FILE)] < [file mtime $::env(ODB_FILE)]} {
  error "eco endpoints: $::env(SPEF_FILE) is older than the layout, so it was extracted from another one"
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

# The SDC sets the port loads after the parasitics are read, and a later load is timed wrongly until the SPEF is
# read again, so it is read on both sides of the SDC.
read_spef $::env(SPEF_FILE)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# TOUCHED ENDPOINTS
# Every endpoint behind a cell that an edit touches: a cell one of whose pins moves, and in the ECO's layout the
# spare gates that now carry logic. Spare gates of release 1.4 drive nothing, so they add no endpoint there.

set channel [open $::env(ECO_CHANGES)]
set header [gets $channel]
if {$header ne "pin\tfrom\tto"} {
  error "eco endpoints: $::env(ECO_CHANGES) has no header line"
}
set cells {}
while {[gets $channel line] >= 0} {
  if {![regexp {^([^/\t]+)/[^/\t]+\t\S+\t\S+$} $line -> name]} {
    error "eco endpoints: line not read in $::env(ECO_CHANGES): $line"
  }
  dict set cells $name 1
}
close $channel

set ends {}
set touched 0
foreach name [dict keys $cells] {
  set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $inst] != 1} {
    error "eco endpoints: no cell $name in the layout"
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      continue
    }
    incr touched
    foreach end [get_fanout -from $pin -endpoints_only] {
      if {[get_property $end is_register_clock]} {
        continue
      }
      dict set ends [get_full_name $end] 1
    }
  }
}
if {[dict size $ends] == 0} {
  error "eco endpoints: no endpoint behind the [dict size $cells] cells of the edits"
}

# REPORT
# One line an endpoint, with the worst slack of its data pin at this corner, in ps.

set out [open $::env(FIGURES_FILE) w]
puts $out "# [expr {$side eq "max" ? "setup" : "hold"}] at $corner, $mode mode, [dict size $ends] endpoints behind $touched driven cells"
foreach name [lsort -dictionary [dict keys $ends]] {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack]} {
    error "eco endpoints: $name has no $side slack"
  }
  puts $out [format "%s\t%.1f" $name [expr {$slack * 1.0}]]
}
close $out
puts "eco endpoints: $corner written to $::env(FIGURES_FILE)"
