# The first detailed route left three quarters of its violations on M2 (part-route-3), where global routing had
# filled M2 about as much as the layers above. Lower capacity on M2 and M3 moves wires up before the router sees
# them, and M4 to M6 keep room to take them (part-route-4: M2 at 0.5 in place of 0.25 left 40,171 violations after
# the first iteration, against 48,497). With M2 at 0.5 and M3 at 0.35, part-route-10's global route still filled M2
# to 56.6% and M3 to 53.6% of their derated tracks, against 34.0%, 20.5% and 7.2% on M4 to M6, and the first two
# iterations of its detailed route took 1 h 36 min and 2 h 37 min on 8 threads (part-route-11), 12.3 and 19.9 hours
# of processor time. M2 at 0.65 and M3 at 0.5, with 0.15 above, leave more of the lower layers to pin access.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M6 0.15
