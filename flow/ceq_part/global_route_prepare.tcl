# The first detailed route left three quarters of its violations on M2 (part-route-3), where global routing had
# filled M2 about as much as the layers above. Lower capacity on M2 and M3 moves wires up before the router sees
# them, and M4 to M6 keep room to take them.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.2
