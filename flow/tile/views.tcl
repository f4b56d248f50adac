source flow/common/open.tcl

# TIMING MODEL
# One corner a session, or the model takes the slow clock-to-output at every corner.
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(OUT_LIB)
