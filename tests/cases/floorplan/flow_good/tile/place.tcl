set_routing_layers -signal M2-M6 -clock M4-M6
global_placement -density 0.80
