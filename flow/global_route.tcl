source [file join [file dirname [info script]] padding.tcl]

# layer capacity
# More of met1 and met2 is kept back for pin access than the stock 0.2, and
# less of met3 and met4.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
