# Parasitics of the routed block for the hand-off views, in an OpenROAD session of its own.
#
# The views are timed with the parasitics that sign-off times the block with: OpenROAD's extraction (OpenRCX) of the
# routed DEF read with the platform's LEFs, the platform's extraction rules, and the kit's resistance of each cut
# layer in the database. The kit gives the cut resistances in the platform's setRC.tcl (set_layer_rc -via, in kilohm
# a cut); the technology LEF gives none. ASAP7's rules hold a single model, so one extraction serves every corner.
#
# Variables: PLATFORM_DIR, VIEWS_DEF (routed DEF), VIEWS_SPEF (file to write).

foreach name {PLATFORM_DIR VIEWS_DEF VIEWS_SPEF} {
  if {![info exists ::env($name)]} {
    error "views extraction: $name is not set"
  }
}
set platform $::env(PLATFORM_DIR)

# LAYOUT

foreach lef [list lef/asap7_tech_1x_201209.lef lef/asap7sc7p5t_28_R_1x_220121a.lef lef/asap7sc7p5t_28_L_1x_220121a.lef \
               lef/asap7sc7p5t_28_SL_1x_220121a.lef lef/fakeregfile_32x46.lef] {
  read_lef $platform/$lef
}
read_def $::env(VIEWS_DEF)

# CUT RESISTANCES
# Every via line of setRC.tcl is read, and each names a cut layer of the technology. A line that is not read, or a
# cut layer between M1 and M7 (V1 to V6, those that the block's wires use) without a resistance, stops the session.

set tech [ord::get_db_tech]
set channel [open $platform/setRC.tcl]
set cuts {}
foreach line [split [read $channel] \n] {
  if {![string match {*-via*} $line]} continue
  if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kilohm]} {
    error "views extraction: line of setRC.tcl not read: $line"
  }
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || $layer eq ""} {
    error "views extraction: setRC.tcl names $name, which the technology does not hold"
  }
  $layer setResistance [expr {$kilohm * 1000.0}]
  dict set cuts $name [expr {$kilohm * 1000.0}]
}
close $channel

foreach name {V1 V2 V3 V4 V5 V6} {
  if {![dict exists $cuts $name]} {
    error "views extraction: setRC.tcl gives no resistance for $name, a cut layer of the routed block"
  }
}
puts "views extraction: cut resistances (ohm) $cuts"

# PARASITICS

set rules $platform/rcx_patterns.rules
set channel [open $rules]
set found [regexp -line {^DensityRate\s+(\d+)} [read $channel] -> models]
close $channel
if {!$found || $models != 1} {
  error "views extraction: $rules does not hold exactly one model; choose one for each corner"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(VIEWS_SPEF)
