# Global routing resources
# Metal2 holds the cells' pins, so it gets the largest reduction, which keeps
# the detailed router out of crowded Metal2. The SRAMs close Metal1 to Metal4
# over a third of the die, so the two vertical layers together keep at least
# the capacity of the flat 0.3 that routed without overflow at placement.
# Metal5 keeps its full capacity. Over the upright SRAMs its strap pairs leave
# some routing cells with no free track at all, and those cells were the only
# overflow (4, at x = 1,188 um over FIFO A1).
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
