source flow/common/open.tcl

# Release 1.2's synthesized netlist with the rewiring of release 1.3, for sign-off's equivalence check.
source flow/common/metal_edits.tcl
metal::apply
foreach edit $metal::edits {
  puts "metal_synth: [join $edit { }]"
}
puts "metal_synth: [llength $metal::edits] pins rewired"
write_verilog $::env(OUT_NETLIST)
