# The top sets no routing layers.
global_placement -density 0.65
