# Global-routing derating of the top's layers, as the global-routing stage sets it
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15
set_global_routing_layer_adjustment M8 1.0
