read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)

with_output_to_variable messages {read_sdc $::env(SDC_FILE)}
if {[regexp {\[(WARNING|ERROR) } $messages]} {
  puts "constraints: mode $::env(SIGNOFF_MODE)\n$messages"
  exit 1
}
puts "constraints: mode $::env(SIGNOFF_MODE) reads cleanly"
