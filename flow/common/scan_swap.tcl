# SCAN FLOP SWAP
# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and threshold, which has the same
# pins plus SE and SI. Its SE goes to scan_en, which the functional constraints hold low, and its SI to
# its own QN. Stitching by location after global placement then moves only the SI pins.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { error "scan_swap: no net scan_en" }

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_\w+)$} $name -> edge drive flavour]} continue
  set twin [$db findMaster SDF${edge}${drive}${flavour}]
  if {$twin eq "NULL"} { error "scan_swap: $name has no scan twin" }

  # The new cell takes the old one's name, place and nets.
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en
  set qn [dict get $nets QN]
  if {$qn eq "NULL"} {
    set qn [odb::dbNet_create $block ${inst_name}_qn]
    [$scan findITerm QN] connect $qn
  }
  [$scan findITerm SI] connect $qn
  $scan setLocation {*}$location
  $scan setOrient $orient
  $scan setPlacementStatus $status
  incr swapped
}
puts "scan_swap: $swapped flip-flops now scan flops"
