source flow/rob_port/config.tcl
set utilization 0.60
set max_routing_layer M7
