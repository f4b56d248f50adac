# LIBRARIES
# CORNERS names the corners of the session, each read from its own LIBS_CORNER.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(LIBS_$corner) { read_liberty -corner $corner $lib }
}

# NETLIST AND PARASITICS
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
