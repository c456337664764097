set_thread_count 4

# VIEW FILES

# Moves a view from its scratch file to its place, with the header lines in place of the writer's own stamp and
# library list
proc place_view {scratch path header} {
  set channel [open $scratch]
  set text [read $channel]
  close $channel
  while {[regexp {^(#|//|/\*) (generated-by|libraries):[^\n]*\n} $text stamp]} {
    set text [string range $text [string length $stamp] end]
  }
  set channel [open $path w]
  puts -nonewline $channel "[join $header \n]\n$text"
  close $channel
  file delete $scratch
}

set layout_name $::env(VIEWS_LAYOUT_NAME)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
if {![info exists ::env(VIEWS_CORNERS)]} {
  read_db $::env(VIEWS_LAYOUT)
  return
}

# LIBRARIES
# A model is written with one corner loaded, because with several every corner's model takes the slow
# clock-to-output. Only the constraints session loads all three, so that the reference register of the port budgets
# suits every corner; its mean clock arrivals equal those of sessions with one corner (run views-extraction-1 in
# runs/views.rst). The register file has a typical view only, and it is read last because its units are ns and pF.

set corner_tags {ss SS tt TT ff FF}
set corners $::env(VIEWS_CORNERS)
foreach corner $corners {
  if {![dict exists $corner_tags $corner]} {
    error "views: corner $corner is none of [dict keys $corner_tags]"
  }
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# The releases are those that the platform's configuration names.
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavour {RVT LVT SLVT} {
    dict for {group release} $releases {
      read_liberty {*}$scene $library_dir/asap7sc7p5t_${group}_${flavour}_[dict get $corner_tags $corner]_nldm_$release
    }
  }
  read_liberty {*}$scene $library_dir/fakeregfile_32x46.lib
}

# LAYOUT

read_db $::env(VIEWS_LAYOUT)
