# Edits of a functional patch on a linked design, as flow/common/eco_patch.py writes them. The nets whose
# pins change are gathered for the layout's rerouting.
namespace eval eco {
  variable touched {}
  variable added {}
  variable removed {}
  variable near {}
  variable beside {}
}

proc eco::touch {net} {
  variable touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc eco::add_inst {name master user} {
  variable added
  variable near
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "eco_edits: no master $master" }
  odb::dbInst_create [ord::get_db_block] $cell $name
  lappend added $name
  if {$user ne "-"} { dict set near $name $user }
}

# A new cell to be placed at another cell's site rather than at the centre of the cells it connects.
proc eco::place_beside {name other} {
  variable beside
  if {[[ord::get_db_block] findInst $other] eq "NULL"} { error "eco_edits: no instance $other" }
  dict set beside $name $other
}

proc eco::add_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco::connect {name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_edits: no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco_edits: $name has no pin $pin" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "eco_edits: no net $net_name" }
  eco::touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  eco::touch $net
}

proc eco::disconnect {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco_edits: no instance $name" }
  set iterm [$inst findITerm $pin]
  eco::touch [$iterm getNet]
  $iterm disconnect
}

proc eco::remove_inst {name} {
  variable removed
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco_edits: no instance $name to remove" }
  foreach iterm [$inst getITerms] { eco::touch [$iterm getNet] }
  lappend removed $name
  odb::dbInst_destroy $inst
}

# Nets that lost every pin go too; returns their count.
proc eco::sweep_nets {} {
  variable touched
  set block [ord::get_db_block]
  set empty 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      dict unset touched $name
      odb::dbNet_destroy $net
      incr empty
    }
  }
  return $empty
}
