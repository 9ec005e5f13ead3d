# ============================================================================
# global_route_layers.tcl
# Routing layers and capacity reserve of global routing
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The read bands carry the 1,024 SRAM read bits across the channels, which
# fills the horizontal layers there to about 80% of their tracks. M2 keeps
# most of the stock reserve for pin access in the rows; the layers above
# it keep a smaller one, as the SRAM pins are reached on M4 at the faces.
set_global_routing_layer_adjustment M2 $::env(ROUTING_RESERVE_M2)
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_RESERVE_UPPER)

# The repair after global routing takes the same settings as the others
source $::env(REPAIR_SETTINGS_TCL)
