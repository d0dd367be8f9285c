source [file join [file dirname [info script]] hold_cells.tcl]

# LAYERS
# The platform's adjustment of 0.25 on every layer stays. Global routing then used a quarter of the
# tracks, with M4 and M6 at 40%, and left no gcell edge without a free track.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
