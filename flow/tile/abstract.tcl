source flow/common/open.tcl

# ABSTRACT
# The tile owns M1 to M6 over its whole area, so the top sees those layers blocked but for the pins.
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
