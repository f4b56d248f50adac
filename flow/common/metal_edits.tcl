# Rewiring that takes the core reset off the staging registers, on a routed database. Every gate is found
# by query from the registers.
namespace eval metal {
  variable touched {}
  variable edits {}
  variable ties {}

  # The core's reset register in front of the register file: its QN is low while the core runs.
  variable reset_register {reg_file_rst_n$_DFF_P_}

  # Ends that lose the reset: the staging words' D pins and their clock gates' enables.
  variable register_patterns {
    {u_reg_file.gen_seg_word?*?.word?*?$_DFF*}
    {u_reg_file.gain_wdata_lo?*?$_DFF*}
    {u_reg_file.gain_wdata_hi?*?$_DFF*}
    {u_reg_file.gain_index?*?$_DFF*}
  }
  variable gate_patterns {
    {u_reg_file.gen_seg_word?*?.u_seg_gate.u_icg}
    {u_reg_file.u_gain_lo_gate.u_icg}
    {u_reg_file.u_gain_hi_gate.u_icg}
  }
  variable cone_depth 12
}

proc metal::touch {net} {
  variable touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc metal::plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc metal::is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]
}

# The reset polarity of a net: "run" where it is 1 while the core runs, "reset" where it is 1 in reset,
# or "" for any other net. Buffers and inverters are followed back to the reset register.
proc metal::reset_polarity {net} {
  variable reset_register
  set inversions 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      if {[string match INV* $master]} { incr inversions }
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[plain_name $inst] ne $reset_register || [[$driver getMTerm] getName] ne "QN"} { return "" }
    return [expr {$inversions % 2 ? "run" : "reset"}]
  }
  return ""
}

proc metal::inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
  }
  return $pins
}

proc metal::output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Reset pins in the logic cone of an end, as {inst pin polarity}, through at most cone_depth gates.
proc metal::reset_pins {iterm depth} {
  variable cone_depth
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {} }
  set gate [$driver getInst]
  if {[is_register $gate]} { return {} }
  if {$depth >= $cone_depth} { error "metal: the cone of [plain_name [$iterm getInst]] is deeper than $cone_depth gates" }
  foreach input [inputs $gate] {
    set polarity [reset_polarity [$input getNet]]
    if {$polarity ne ""} {
      lappend found [list $gate [[$input getMTerm] getName] $polarity]
    } else {
      lappend found {*}[reset_pins $input [expr {$depth + 1}]]
    }
  }
  return $found
}

# Every end that a gate's output reaches through other gates.
proc metal::ends_of {gate} {
  set ends {}
  set output [output $gate]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return {} }
  set net [$output getNet]
  foreach bterm [$net getBTerms] { lappend ends "port:[$bterm getName]" }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[is_register $inst]} {
      lappend ends "[plain_name $inst]/[[$load getMTerm] getName]"
    } else {
      lappend ends {*}[ends_of $inst]
    }
  }
  return [lsort -unique $ends]
}

proc metal::matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# The tie net of the nearest spare cluster that gives the value.
proc metal::tie_net {value near} {
  variable ties
  set block [ord::get_db_block]
  set suffix [expr {$value ? "hi" : "lo"}]
  lassign [$near getLocation] x y
  set best ""
  foreach inst [$block getInsts] {
    if {![string match "spare_tie_c*_$suffix" [$inst getName]]} continue
    lassign [$inst getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
  }
  if {$best eq ""} { error "metal: no spare tie cell gives $value" }
  set inst [lindex $best 0]
  set output [output $inst]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_net"]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $output connect $net
    $inst setDoNotTouch $kept
    $net setDoNotTouch $kept
  }
  dict set ties [$inst getName] 1
  return [$output getNet]
}

# A spare tie net is dont_touch, and stays so once it has taken the pin.
proc metal::move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  touch $net
}

# An input in the same AND or OR group of the gate as the pin, where the value is that group's identity
# (1 for an AND group, 0 for an OR group): joined to it, the pin gives the same function as the constant.
# Groups are the pins that share a letter (A1, A2, A3), or every input of a plain AND, NAND, OR or NOR.
proc metal::sibling {gate pin value} {
  set master [[$gate getMaster] getName]
  if {[regexp {^N?AND[0-9]} $master]} {
    set identity 1
    set group {[A-Z]}
  } elseif {[regexp {^N?OR[0-9]} $master]} {
    set identity 0
    set group {[A-Z]}
  } elseif {[regexp {^AOI?[0-9]} $master]} {
    set identity 1
    set group "[string index $pin 0]\[0-9\]"
  } elseif {[regexp {^OAI?[0-9]} $master]} {
    set identity 0
    set group "[string index $pin 0]\[0-9\]"
  } else {
    return ""
  }
  if {$value != $identity} { return "" }
  foreach input [inputs $gate] {
    set name [[$input getMTerm] getName]
    if {$name ne $pin && [regexp "^$group\$" $name]} { return $name }
  }
  return ""
}

# Finds the reset pins behind every end, checks that each gate serves only those ends, and ties each pin
# to its value while the core runs. A pin that can join another input of its group does so, which needs no
# wire to a tie cell.
proc metal::apply {} {
  variable edits
  variable register_patterns
  variable gate_patterns
  set block [ord::get_db_block]
  set ends {}
  set pins {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[matches $name $register_patterns]} {
      dict set ends "$name/D" 1
      lappend pins [$inst findITerm D]
    } elseif {[matches $name $gate_patterns]} {
      dict set ends "$name/ENA" 1
      lappend pins [$inst findITerm ENA]
    }
  }
  set found {}
  foreach iterm $pins {
    foreach item [reset_pins $iterm 0] {
      lassign $item gate pin polarity
      dict set found "[plain_name $gate]/$pin" $item
    }
  }
  foreach key [lsort [dict keys $found]] {
    lassign [dict get $found $key] gate pin polarity
    foreach end [ends_of $gate] {
      if {![dict exists $ends $end]} { error "metal: [plain_name $gate] also drives $end, which keeps its reset" }
    }
    set value [expr {$polarity eq "run" ? 1 : 0}]
    set master [[$gate getMaster] getName]
    set iterm [$gate findITerm $pin]
    set sibling [sibling $gate $pin $value]
    if {$sibling ne ""} {
      set net [[$gate findITerm $sibling] getNet]
      set how "joined to $sibling"
    } else {
      set net [tie_net $value $gate]
      set how "tied to $value by [[[$net getFirstOutput] getInst] getName]"
    }
    move_pin $iterm $net
    lappend edits [list [plain_name $gate] $master $pin $how]
  }
  return [llength $edits]
}
