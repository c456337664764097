# Procedures of release 1.2's layout hooks that use the layout tool's own commands. The hooks source this file.

# Holds every clock net to the given routing layers, which the global and detailed routers then keep to.
proc rec1_clock_layers {layers} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set_net_routing -layers $layers [get_nets [$net getName]]
    }
  }
}
