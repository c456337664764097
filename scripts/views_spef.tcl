source [file dirname [info script]]/views_load.tcl

# EXTRACTION RULES
# The slow corner would take the rules' largest RC and the fast corner their smallest, but ASAP7's rules hold a
# single model, so every corner is extracted with that one.

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set channel [open $rules]
set found [regexp -line {^DensityRate\s+(\d+)} [read $channel] -> models]
close $channel
if {!$found || $models != 1} {
  error "views: $rules does not hold exactly one model; choose one for each corner"
}
define_process_corner -ext_model_index 0 $rules

# PARASITICS

extract_parasitics -ext_model_file $rules
write_spef $views_dir/cpe_slice_$corners.spef
