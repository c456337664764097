# LAYOUT
# Release 1.4's routed DEF, read with the technology and cell LEFs, since the database can't be read back here.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set changes {}

# EDITS
# Moves one instance pin to a net, made when the net is new. Only existing pins move: no cell is added, removed,
# moved or resized.
proc eco_move_pin {pin net_name} {
  if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name term_name]} {
    error "eco: $pin names no instance pin"
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $term_name"
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$old_name eq $net_name} {
    error "eco: $pin is on $net_name already"
  }
  $iterm disconnect
  $iterm connect $net
  lappend ::changes [list $pin $old_name $net_name]
}

source $::env(ECO_EDITS)

# A driver that lost all its loads would leave an open end in the layout.
foreach change $changes {
  lassign $change pin old_name net_name
  if {$old_name ne "-" && [llength [[$block findNet $old_name] getITerms]] < 2} {
    error "eco: $old_name has no load left after $pin moved"
  }
}

# REPORT

set channel [open $::env(ECO_CHANGES) w]
puts $channel "pin\tfrom\tto"
foreach change $changes {
  puts $channel [join $change \t]
}
close $channel
puts "eco: [llength $changes] pins moved"
write_def $::env(ECO_PATCHED_DEF)
