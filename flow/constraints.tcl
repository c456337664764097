# FUNCTIONAL MODE
# The flow times the functional mode, so any gap in its constraints (an unconstrained endpoint, an unclocked
# register, a loop) stops the flow here, ahead of the floorplan. The placed design is checked again. The first
# timing update prints the library's own warnings, so it comes before the check.

report_worst_slack -max
with_output_to_variable gaps {check_setup -verbose}
if {[string trim $gaps] ne ""} {
  error "constraints: check_setup reports\n$gaps"
}

# EVERY MODE
# A read of the SDC only warns of an object that matches nothing, and the flow writes the SDC back out without
# it. Each mode is therefore read again in a session of its own, where any warning stops the flow.

foreach mode $::env(SDC_MODES) {
  set ::env(SIGNOFF_MODE) $mode
  if {[catch {exec {*}$::env(OPENROAD_CMD) -no_splash $::env(FLOW_SCRIPTS)/constraints_mode.tcl \
      >@ stdout 2>@ stderr} result]} {
    error "constraints: the SDC of mode $mode does not read cleanly ($result)"
  }
}
unset ::env(SIGNOFF_MODE)
