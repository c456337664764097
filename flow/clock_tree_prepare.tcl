# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at about 51 ohm/um, near three times the layer that the trunk takes, so the
# tree is sized on that layer's values instead.

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SRAM CLOCK PINS
# The tree builder would balance the macros against the registers, which leaves them no lead for hold at FF. Their
# clock pins are taken off the tree here, and the post-tree step joins them to the register tree ahead of the
# registers that launch into them.

set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set iterm [$inst findITerm [get_property [get_property $pin liberty_port] name]]
  lappend ::sram_clock_pins $iterm
  $iterm disconnect
}
if {[llength $::sram_clock_pins] == 0} {
  error "clock tree: no clock pin on any $::env(SRAM_MASTER)"
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# CLOCK SELECT
# The tree builder may copy the clock select to share out its load. The copies then hang on scan_clk, which is
# buffered as data in functional mode, so in scan shift their branches arrive apart and the chains miss hold. The
# gate that each clock source reaches first is kept whole.

set select {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $source] -filter "direction == input"] {
      lappend select [get_property $pin instance]
    }
  }
}
set_dont_touch $select
puts "clock tree: [get_full_name $select] kept whole"
