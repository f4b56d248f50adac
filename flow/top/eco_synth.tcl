source flow/common/open.tcl

# The same patch on release 1.1's synthesized netlist gives the synthesized netlist of 1.2, whose logic
# outside the change is that of 1.1, as in the layout. Sign-off's equivalence check compares the final
# layout with it.
source flow/common/eco_edits.tcl
source $::env(ECO_EDITS)
puts "eco_synth: [llength $eco::added] cells added, [llength $eco::removed] removed, [eco::sweep_nets] nets left without pins removed"
write_verilog $::env(OUT_NETLIST)
