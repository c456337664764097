# SCRATCH LAYOUT
# Every net but the changed ones is held as special wiring here, so the router draws only the changed nets, on the
# layers below the held ones.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $::env(ECO_ROUTING_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(ECO_ROUTING_LAYERS) -] 1] \
  -output_drc $::env(ECO_DRC) -verbose 1
write_def $::env(ECO_ROUTED_DEF)
