# SETUP REPAIR
# Setup only: hold waits for the clock tree, where the SRAMs are clocked early before any hold buffer is spent.
# The stock step has not set the dont-use list.

set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS
# Any gap that check_setup reports (unconstrained endpoints, unclocked registers, loops) stops the flow.

with_output_to_variable gaps {check_setup -verbose}
if {[string trim $gaps] ne ""} {
  error "placed: check_setup reports\n$gaps"
}

# LEGALITY

check_placement -verbose

# SUPPLY
# Repair adds cells, so every supply pin is checked again. The grid check finds cells that no rail reaches, but
# not a supply pin that is on no net at all.

set block [ord::get_db_block]
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "placed: [llength $unconnected] supply pins on no supply net: [join [lrange $unconnected 0 4] {, }]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/3_place.v

# TIMING AFTER PLACEMENT
# Setup at the slow corner on estimated wires and ideal clocks, with the loop registers on their own.

proc note {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_design_area > $report

# The stock figure counts the whole rectangle, so the L-shaped core (the core less its north-east quarter,
# inset like the die edge) is given too.
set die [$block getDieArea]
set core [$block getCoreArea]
set margin [expr {[$core xMin] - [$die xMin]}]
set notch [expr {double([$core xMax] - ([$die xMax] + [$die xMin]) / 2 + $margin) * \
  ([$core yMax] - ([$die yMax] + [$die yMin]) / 2 + $margin)}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
note $report [format "Utilization of the L-shaped core %.1f%% (cells, taps and macros)" \
  [expr {100.0 * $area / ([$core dx] * double([$core dy]) - $notch)}]]
note $report "\nSETUP AT THE SLOW CORNER"
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  -digits 1 >> $report
report_checks -corner slow -path_delay max -fields {fanout capacitance slew} -digits 1 >> $report

note $report "\nHOLD AT THE FAST CORNER, BEFORE THE CLOCK TREE"
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end \
  -digits 1 >> $report

foreach pattern $::env(LOOP_REGISTERS) {
  set registers [get_cells -quiet $pattern]
  if {[llength $registers] == 0} {
    error "placed: no loop register matches $pattern"
  }
  note $report "\nLOOP $pattern ([llength $registers] registers)"
  report_checks -corner slow -path_delay max -from $registers \
    -to [get_pins -of_objects $registers -filter "direction == input"] -format full -digits 1 >> $report
}
puts [exec cat $report]
