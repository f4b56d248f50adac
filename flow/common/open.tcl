# LIBRARIES
# LIBS, TECH_LEF, CELL_LEFS and RC_SCRIPT come from the make include of the platform.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
# With CORNERS set, each corner reads its own LIBS_CORNER, and repair and reports see them all.
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env(LIBS_$corner) { read_liberty -corner $corner $lib }
  }
} else {
  foreach lib $::env(LIBS) { read_liberty $lib }
}

# DESIGN
# A stage starts from the last stage's database, the first one from the netlist.
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_verilog $::env(IN_NETLIST)
  link_design $::env(DESIGN)
}

# CONSTRAINTS AND WIRES
if {[info exists ::env(SDC)]} { read_sdc $::env(SDC) }
source $::env(RC_SCRIPT)
