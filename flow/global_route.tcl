source [file join [file dirname [info script]] hold_cells.tcl]

# LAYERS
# The platform's adjustment of 0.25 on every layer stays. Less on M6, the only horizontal layer
# over the register files, hides overflow there but fills those gcells past what detailed routing
# can use.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
