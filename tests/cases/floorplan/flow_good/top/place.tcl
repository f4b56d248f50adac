set_routing_layers -signal M2-M7
global_placement -density 0.65
