# Procedures of the ECO's layout stages that use the layout tool's own commands. The stages source this file.

# Parasitics of the routed wires for the timer
proc eco_extract {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Markers of the router and faults of the wiring on the whole routed layout, as {markers faults}. The check
# writes its markers to a file, which is empty when the route is clean.
proc eco_route_faults {drc_file} {
  detailed_route -check_only -output_drc $drc_file
  set channel [open $drc_file]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return [list $markers [check_wiring]]
}

# Setup and hold repair on the extracted wires, which routes, extracts and times each round again. A ring of wire
# that a last round leaves on a rerouted net is opened afterwards.
proc eco_repair_routed {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_layers \
    -extract_args [list -ext_model_file $rules] -repair_args {-skip_pin_swap}
  finish_route
}
