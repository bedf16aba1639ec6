source flow/rob_top/settings.tcl
set utilization 0.48
set min_routing_layer M2
set max_routing_layer M6
