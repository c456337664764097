source [file dirname [info script]]/../../constraints/cpe_slice_grade2.sdc

# PORT DELAYS FOR SETUP REPAIR
# The port delays count from a reference pin, whose clock path the layout tool derates late where it launches a
# port path and early where it captures one, while sign-off takes that clock path as it is. Its setup reading of a
# port path is then pessimistic by half the spread between the late and early arrival at the reference pin, and by
# all of it from rst_n to in_ready (43 ps at SS in run g2-3, where sign-off found +23.6 ps). Repairs chased that
# miss over thousands of cells, so the repair constraints take the half spread of the slow corner off every -max
# port delay. Hold keeps the delays as written, which both read alike. Sign-off times the grade's SDC itself.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set reference [lindex [at_mean_arrival clk] end]
  set spread 0.0
  foreach scene [sta::scenes] {
    set head "(clk ^) r "
    with_output_to_variable text {report_arrival -scene [$scene name] -digits 3 $reference}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      error "repair constraints: no clock arrival at the reference pin in scene [$scene name]"
    }
    set spread [expr {max($spread, $late - $early)}]
  }
  set ease [expr {$spread / 2.0}]

  set written [file join [file dirname $::env(RESULTS_DIR)] repair_constraints_[pid].sdc]
  write_sdc $written
  set channel [open $written]
  set eased 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_(input|output)_delay (\S+) (.* -max .*)$} $line -> kind value rest]} {
      eval "set_${kind}_delay [expr {$value - $ease}] [string map {{ -add_delay} {}} $rest]"
      incr eased
    }
  }
  close $channel
  file delete $written
  puts [format "repair constraints: %d -max port delays eased by %.1f ps, half the clock spread at %s" \
    $eased $ease [get_full_name $reference]]
}
