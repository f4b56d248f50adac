# SCAN CHAINS OF THE TILE
# Four chains on core_clk, each from its scan_in to its scan_out on the south edge.
set scan_chains {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" core_clk]
}
set scan_lockup $::env(LOCKUP_CELL)
