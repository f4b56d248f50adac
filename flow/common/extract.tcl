# EXTRACTION
# OpenROAD extracts from the routed DEF with the platform's rules, as sign-off does. The technology LEF gives
# the cut layers no resistance, so each via's comes from the platform's RC script (in kohm).
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(IN_DEF)

set tech [ord::get_db_tech]
set file [open $::env(RC_SCRIPT)]
set vias 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} { error "extract: no cut layer $name in the technology" }
    $layer setResistance [expr {$kohms * 1000.0}]
    incr vias
  }
}
close $file
if {!$vias} { error "extract: $::env(RC_SCRIPT) gives no via resistance" }

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_SPEF)
