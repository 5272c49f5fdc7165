# ROUTING LAYERS
# Most of the detailed router's violations are met1 and met2 shorts beside
# the cells' pins, while met3 and met4 keep spare tracks. Reserving 30% of
# met1 and met2 in the global route sends more of the wire up, and the
# detailed route starts with fewer violations even though the global route
# overflows more (runs/detailed_route.rst, sections "Heavier met1
# adjustment" and "Adjustment probes"). They are set here and not before
# placement, because the placer reads them too and would inflate the cells.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0
pad_npc_cells

# GLOBAL ROUTE
# The route is kept even where it overflows, so that the later stages and
# sign-off can run. The overflow is printed and stands as an open item.
# 100 rip-up iterations left 562 of the 765 overflow that 30 left on one
# placement, for about 15 minutes more.
set route_options [list -allow_congestion -congestion_iterations 100]

# REPAIR LIMIT
# Repair at global route, a detailed route without an iteration cap and its
# antenna rounds need a route that nearly fits. At 65 overflow the repair
# took under three minutes on this block, while at 9,390 hold repair had not
# placed its first buffers after 15 minutes.
set repair_overflow_limit 500
