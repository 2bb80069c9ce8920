# FLAVOURS
# The flow's repair after global routing has RVT and LVT. flow/global_route_post.tcl lets SLVT in
# only if an end is still short.
set_dont_use $::env(SLVT_CELLS)

# LAYER ADJUSTMENTS
# M2 gives the access to the cell pins and M3 the short hops above it, so both keep more room
# free than the layers above, which shortens detailed routing.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15
