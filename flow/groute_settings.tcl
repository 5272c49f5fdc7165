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
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL ROUTE
# The route is kept even where it overflows, so that the later stages and
# sign-off can run. The overflow is printed and stands as an open item.
# 100 rip-up iterations left 562 of the 765 overflow that 30 left on one
# placement, for about 15 minutes more.
set route_options [list -allow_congestion -congestion_iterations 100]
