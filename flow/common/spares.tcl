namespace eval spares {
  proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
  }

  # Sites of a row that a box covers, as {first last}, or nothing.
  proc covered {row_x row_y count box} {
    variable site_width
    variable site_height
    lassign $box x0 y0 x1 y1
    if {$y0 >= $row_y + $site_height - 1e-6 || $y1 <= $row_y + 1e-6} return
    set first [expr {max(0, int(floor(($x0 - $row_x) / $site_width + 1e-6)))}]
    set last [expr {min($count - 1, int(ceil(($x1 - $row_x) / $site_width - 1e-6)) - 1)}]
    if {$first > $last} return
    return [list $first $last]
  }

  # Runs of sites left of a row once the given spans are taken out.
  proc runs_less {count spans} {
    set runs {}
    set next 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span first last
      if {$first > $next} { lappend runs [list $next [expr {$first - 1}]] }
      set next [expr {max($next, $last + 1)}]
    }
    if {$next < $count} { lappend runs [list $next [expr {$count - 1}]] }
    return $runs
  }

  # Sample points of the area, and of the row sites under blockages, as {x y} site centres.
  proc samples {kind row_step x_step} {
    variable rows
    variable site_width
    variable site_height
    set points {}
    set last_row [expr {[llength $rows] - 1}]
    for {set id 0} {$id <= $last_row} {incr id} {
      set row [lindex $rows $id]
      if {$id % $row_step && $id != $last_row} continue
      set y [expr {[dict get $row y] + $site_height / 2}]
      foreach run [dict get $row $kind] {
        lassign $run first last
        set step [expr {max(1, int(round($x_step / $site_width)))}]
        for {set site $first} {$site <= $last} {incr site $step} {
          lappend points [list [expr {[dict get $row x] + ($site + 0.5) * $site_width}] $y]
        }
        if {($last - $first) % $step} {
          lappend points [list [expr {[dict get $row x] + ($last + 0.5) * $site_width}] $y]
        }
      }
    }
    return $points
  }

  proc covers {centres point radius} {
    lassign $point x y
    foreach centre $centres {
      if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $radius} { return 1 }
    }
    return 0
  }

  # Free spot whose centre is nearest the given one, as {row site x y}, taken out of the free runs.
  proc place_near {centre width} {
    variable rows
    variable free
    variable site_width
    variable site_height
    lassign $centre cx cy
    set best {}
    set ids {}
    for {set id 0} {$id < [llength $rows]} {incr id} {
      lappend ids [list $id [expr {abs([dict get [lindex $rows $id] y] + $site_height / 2 - $cy)}]]
    }
    foreach pair [lsort -real -index 1 $ids] {
      lassign $pair id dy
      if {$best ne "" && $dy >= [lindex $best 0]} break
      set row_x [dict get [lindex $rows $id] x]
      set runs [lindex $free $id]
      for {set index 0} {$index < [llength $runs]} {incr index} {
        lassign [lindex $runs $index] first last
        if {$last - $first + 1 < $width} continue
        set site [expr {int(round(($cx - $row_x) / $site_width - $width / 2.0))}]
        set site [expr {min(max($site, $first), $last - $width + 1)}]
        set distance [expr {abs($row_x + ($site + $width / 2.0) * $site_width - $cx) + $dy}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $id $index $site] }
      }
    }
    if {$best eq ""} { error "spares: no free site for a cell of $width sites near $cx $cy" }
    lassign $best distance id index site
    lassign [lindex $free $id $index] first last
    set parts {}
    if {$site > $first} { lappend parts [list $first [expr {$site - 1}]] }
    if {$site + $width <= $last} { lappend parts [list [expr {$site + $width}] $last] }
    lset free $id [lreplace [lindex $free $id] $index $index {*}$parts]
    set row [lindex $rows $id]
    return [list $id $site [expr {[dict get $row x] + ($site + $width / 2.0) * $site_width}] \
      [expr {[dict get $row y] + $site_height / 2}]]
  }

  proc create {name master_name centre} {
    variable db
    variable block
    variable rows
    variable dbu
    variable site_width
    variable site_height
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set width [expr {int(round([$master getWidth] / $dbu / $site_width))}]
    lassign [place_near $centre $width] id site x y
    set row [lindex $rows $id]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $row orient]
    $inst setLocation [expr {int(round(([dict get $row x] + $site * $site_width) * $dbu))}] \
      [expr {int(round([dict get $row y] * $dbu))}]
    $inst setPlacementStatus PLACED
    return [list $inst $x $y]
  }

  # Reach of a point: for each cluster the distance to its farthest-needed type, each type taken at
  # its nearest cell, and the least of that over the clusters. Clusters are tried nearest first and
  # dropped once their spread can no longer beat the best so far.
  proc reach_at {point} {
    variable centres
    variable spread
    variable placed
    lassign $point px py
    set order {}
    set cluster 0
    foreach centre $centres {
      lappend order [list $cluster [expr {abs($px - [lindex $centre 0]) + abs($py - [lindex $centre 1])}]]
      incr cluster
    }
    set best 1e9
    foreach pair [lsort -real -index 1 $order] {
      lassign $pair cluster distance
      if {$distance - [lindex $spread $cluster] >= $best} break
      set nearest {}
      foreach cell [dict get $placed $cluster] {
        lassign $cell type x y
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {![dict exists $nearest $type] || $d < [dict get $nearest $type]} { dict set nearest $type $d }
      }
      set needed [tcl::mathfunc::max {*}[dict values $nearest]]
      if {$needed < $best} { set best $needed }
    }
    return $best
  }

  proc worst_reach {points} {
    set worst {0 {}}
    foreach point $points {
      set value [reach_at $point]
      if {$value > [lindex $worst 0]} { set worst [list $value $point] }
    }
    return $worst
  }

  # Centres that cover the sorted points within the radius, band by band from the south.
  proc sweep {open radius} {
    set centres {}
    while {[llength $open]} {
      set bottom [lindex $open 0 1]
      set best {}
      for {set height 0.5} {$height < 2 * $radius} {set height [expr {$height + 0.5}]} {
        set low 1e9
        set high -1e9
        set top $bottom
        foreach point $open {
          lassign $point x y
          if {$y > $bottom + $height} break
          set low [expr {min($low, $x)}]
          set high [expr {max($high, $x)}]
          set top $y
        }
        set abreast [expr {max(1, int(ceil(($high - $low) / (2 * $radius - $height) - 1e-9)))}]
        set yield [expr {$height / $abreast}]
        if {$best eq "" || $yield >= [lindex $best 0]} {
          set best [list $yield $abreast $low $high [expr {($bottom + $top) / 2}]]
        }
      }
      lassign $best yield abreast low high y
      set width [expr {($high - $low) / $abreast}]
      set band {}
      for {set column 0} {$column < $abreast} {incr column} {
        lappend band [list [expr {$low + ($column + 0.5) * $width}] $y]
      }
      lappend centres {*}$band
      set left {}
      foreach point $open {
        if {![covers $band $point $radius]} { lappend left $point }
      }
      set open $left
    }
    return $centres
  }

  proc insert {} {
    variable block
    variable db
    variable dbu
    variable rows
    variable free
    variable site_width
    variable site_height
    variable centres
    variable spread
    variable placed
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]

    # SETTINGS
    set reach [setting SPARE_REACH_UM 30]
    set share [setting SPARE_SHARE 0.01]
    set margin [setting SPARE_MARGIN_UM 3]
    set given_centres [setting SPARE_CLUSTERS ""]

    # The kit has no 2:1 mux without the barred xp drive, so AO22x1 stands in for one, with the
    # cluster's inverter on the select.
    set mix {
      sdfh SDFHx1_ASAP7_75t_R
      nand2 NAND2x1_ASAP7_75t_R
      nor2 NOR2x1_ASAP7_75t_R
      inv INVx1_ASAP7_75t_R
      buf BUFx2_ASAP7_75t_R
      xor2 XOR2x1_ASAP7_75t_R
      aoi21 AOI21x1_ASAP7_75t_R
      oai21 OAI21x1_ASAP7_75t_R
      ao22 AO22x1_ASAP7_75t_R
    }
    set extra {nand2 nor2 inv}
    set tie_low TIELOx1_ASAP7_75t_R
    set tie_high TIEHIx1_ASAP7_75t_R

    # LOGIC CELLS OF THE LEVEL
    set logic 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      if {[string match spare_* [$inst getName]]} { error "spares: the database already holds [$inst getName]" }
      if {[$master isBlock]} continue
      if {[regexp {^(FILLER|TAPCELL|BUF|TIE)} $name]} continue
      incr logic
    }
    set total [expr {int(round($share * $logic))}]
    puts "spares: $logic cells of the level without buffers, ties, taps and fill, so $total spares at [expr {100 * $share}]%"

    # STANDARD-CELL AREA
    # Rows less macros with their halos and placement blockages, soft ones included, since the top's
    # soft blockage keeps the channel between the tile rows for repeaters, clock buffers and the tiles'
    # tie cells. Row sites under a blockage are only measured.
    set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]
    set site_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
    set walls {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set halo [$inst getHalo]
      set pad {0 0 0 0}
      if {$halo ne "NULL"} { set pad [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] }
      lappend walls [list [expr {([$box xMin] - [lindex $pad 0]) / $dbu}] [expr {([$box yMin] - [lindex $pad 1]) / $dbu}] \
        [expr {([$box xMax] + [lindex $pad 2]) / $dbu}] [expr {([$box yMax] + [lindex $pad 3]) / $dbu}]]
    }
    set fences {}
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      lappend fences [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }

    set rows {}
    set row_of_y {}
    foreach row [$block getRows] {
      set origin [$row getOrigin]
      set row_x [expr {[lindex $origin 0] / $dbu}]
      set row_y [expr {[lindex $origin 1] / $dbu}]
      set count [$row getSiteCount]
      set walled {}
      set fenced {}
      foreach box $walls {
        set span [covered $row_x $row_y $count $box]
        if {$span ne ""} { lappend walled $span }
      }
      foreach box $fences {
        set span [covered $row_x $row_y $count $box]
        if {$span ne ""} { lappend fenced $span }
      }
      set area [runs_less $count [concat $walled $fenced]]
      set outside {}
      foreach run [runs_less $count $walled] {
        foreach span $fenced {
          set first [expr {max([lindex $run 0], [lindex $span 0])}]
          set last [expr {min([lindex $run 1], [lindex $span 1])}]
          if {$first <= $last} { lappend outside [list $first $last] }
        }
      }
      set id [llength $rows]
      lappend rows [dict create x $row_x y $row_y count $count orient [$row getOrient] area $area outside $outside]
      dict lappend row_of_y [lindex $origin 1] $id
    }

    # FREE SITES
    # Every instance takes its sites, the caller's locked ones included.
    set before {}
    set taken {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set box [$inst getBBox]
      dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
      set y [$box yMin]
      if {![dict exists $row_of_y $y]} continue
      foreach id [dict get $row_of_y $y] {
        set row [lindex $rows $id]
        set span [covered [dict get $row x] [dict get $row y] [dict get $row count] \
          [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]]
        if {$span ne ""} { dict lappend taken $id $span }
      }
    }
    set free {}
    set area_sites 0
    for {set id 0} {$id < [llength $rows]} {incr id} {
      set row [lindex $rows $id]
      set spans {}
      if {[dict exists $taken $id]} { set spans [dict get $taken $id] }
      set runs {}
      foreach run [dict get $row area] {
        lassign $run first last
        incr area_sites [expr {$last - $first + 1}]
        set inside {}
        foreach span $spans {
          set a [expr {max($first, [lindex $span 0])}]
          set b [expr {min($last, [lindex $span 1])}]
          if {$a <= $b} { lappend inside [list [expr {$a - $first}] [expr {$b - $first}]] }
        }
        foreach part [runs_less [expr {$last - $first + 1}] $inside] {
          lappend runs [list [expr {[lindex $part 0] + $first}] [expr {[lindex $part 1] + $first}]]
        }
      }
      lappend free $runs
    }
    set free_sites 0
    foreach runs $free { foreach run $runs { incr free_sites [expr {[lindex $run 1] - [lindex $run 0] + 1}] } }
    puts [format "spares: %d sites in the standard-cell area, %d free (%.1f%%)" $area_sites $free_sites \
      [expr {100.0 * $free_sites / max($area_sites, 1)}]]

    # CLUSTER CENTRES
    # Bands are swept from the south. Each band takes as many centres abreast as its width needs, at
    # the height that gives the most area per centre, and the next band starts at the lowest point left
    # uncovered. The margin leaves room for the spread of a cluster's own cells. The radius is then
    # shrunk for as long as the count holds, which spreads the bands evenly and widens the margin.
    set radius [expr {$reach - $margin}]
    set centres {}
    if {$given_centres ne ""} {
      foreach {x y} $given_centres { lappend centres [list $x $y] }
    } else {
      set points [lsort -real -index 1 [samples area 4 1.0]]
      set centres [sweep $points $radius]
      for {set tight [expr {$radius - 0.25}]} {$tight > 0} {set tight [expr {$tight - 0.25}]} {
        set trial [sweep $points $tight]
        if {[llength $trial] > [llength $centres]} break
        set centres $trial
        set radius $tight
      }
      puts [format "spares: the centres cover the standard-cell area within %.2f um" $radius]
    }

    # CLUSTER CONTENTS
    # Every cluster holds the whole mix once, and further cells go round the mix and then the
    # simplest gates again, so the share is met with the gates an ECO asks for most.
    set clusters [llength $centres]
    set types [dict keys $mix]
    set order [concat $types $extra]
    set each [expr {max([llength $types], $total / $clusters)}]
    set spare_count [expr {max($total, $each * $clusters)}]

    # INSTANCES AND TIES
    # Every input, the flip-flops' clock, data, scan input and scan enable included, hangs on the
    # cluster's tie-low net, so the flip-flops are never clocked and join no tree or scan chain. The
    # tie-high cell is kept for a later ECO and has no net yet. Outputs stay unconnected.
    set ::spare_nets {}
    set placed {}
    set by_type {}
    set new_insts {}
    foreach mterm [[$db findMaster $tie_low] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} { set low_pin [$mterm getName] }
    }
    set widths {}
    foreach type $types {
      lappend widths [expr {int(round([[$db findMaster [dict get $mix $type]] getWidth] / $dbu / $site_width))}]
    }
    for {set cluster 0} {$cluster < $clusters} {incr cluster} {
      # The centre may move by up to 4 um to where the whole mix packs nearest the chosen point, since
      # a dense patch can push the wide flip-flop several microns out.
      lassign [lindex $centres $cluster] cx cy
      set kept $free
      set best {}
      for {set dx -4} {$dx <= 4} {incr dx} {
        for {set dy -4} {$dy <= 4} {incr dy} {
          if {abs($dx) + abs($dy) > 4} continue
          set far 0
          foreach width $widths {
            lassign [place_near [list [expr {$cx + $dx}] [expr {$cy + $dy}]] $width] id site x y
            set far [expr {max($far, abs($x - $cx) + abs($y - $cy))}]
          }
          set free $kept
          if {$best eq "" || $far < [lindex $best 0]} { set best [list $far [expr {$cx + $dx}] [expr {$cy + $dy}]] }
        }
      }
      set centre [lrange $best 1 2]
      lset centres $cluster $centre
      set count [expr {$each + ($cluster < $spare_count - $each * $clusters ? 1 : 0)}]
      set made {}
      set members {}
      for {set index 0} {$index < $count} {incr index} {
        set type [lindex $order [expr {$index % [llength $order]}]]
        dict incr made $type
        set name spare_c${cluster}_${type}_[dict get $made $type]
        lassign [create $name [dict get $mix $type] $centre] inst x y
        lappend members $inst
        dict lappend placed $cluster [list $type $x $y]
        dict incr by_type [dict get $mix $type]
        if {$index == [llength $types] - 1} {
          lassign [create spare_tie_c${cluster}_lo $tie_low $centre] low
          lassign [create spare_tie_c${cluster}_hi $tie_high $centre] high
          lappend new_insts $low $high
        }
      }
      set net [odb::dbNet_create $block spare_c${cluster}_tielo]
      [$low findITerm $low_pin] connect $net
      foreach inst $members {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { $iterm connect $net }
        }
      }
      lappend new_insts {*}$members
      lappend ::spare_nets [$net getName]
    }
    global_connect

    # The tie nets stay dont_touch too, so that no repair buffers them. Note that a dont_touch flip-flop
    # stops the clock tree builder, which no stage after this one runs.
    foreach inst $new_insts { $inst setDoNotTouch 1 }
    foreach name $::spare_nets { [$block findNet $name] setDoNotTouch 1 }

    # CHECKS
    # Spares are legal by construction, since they only take free runs of their rows. The placement
    # check is left to the caller, whose own new cells may still wait for legalization here.
    set moved 0
    dict for {name state} $before {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $state} { incr moved }
    }
    if {$moved} { error "spares: $moved cells of the level moved or changed" }

    # REACH
    set spread {}
    set mix_spread {}
    for {set cluster 0} {$cluster < $clusters} {incr cluster} {
      lassign [lindex $centres $cluster] cx cy
      set far 0
      set nearest {}
      foreach cell [dict get $placed $cluster] {
        lassign $cell type x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        set far [expr {max($far, $distance)}]
        if {![dict exists $nearest $type] || $distance < [dict get $nearest $type]} { dict set nearest $type $distance }
      }
      lappend spread $far
      lappend mix_spread [tcl::mathfunc::max {*}[dict values $nearest]]
    }

    # SUMMARY
    puts [format "spares: %d clusters, %d spares, %.2f%% of the level's cells" $clusters $spare_count \
      [expr {100.0 * $spare_count / $logic}]]
    for {set cluster 0} {$cluster < $clusters} {incr cluster} {
      lassign [lindex $centres $cluster] cx cy
      puts [format "spares: cluster c%d at %.1f %.1f um, %d cells within %.1f um of the centre, the whole mix within %.1f um" \
        $cluster $cx $cy [llength [dict get $placed $cluster]] [lindex $spread $cluster] [lindex $mix_spread $cluster]]
    }
    puts "spares: cells by type [join [lmap {master number} $by_type {list $master $number}] {, }]"
    puts "spares: ties $clusters $tie_low (one net each, [join $::spare_nets { }]) and $clusters $tie_high (no net)"
    lassign [worst_reach [samples area 1 0.54]] worst point
    puts [format "spares: worst reach %.2f um at %.2f %.2f over the standard-cell area (limit %s um, sites sampled every 0.54 um)" \
      $worst {*}$point $reach]
    if {$worst > $reach} { puts "spares: warning, the reach exceeds its limit; give SPARE_CLUSTERS or a larger SPARE_MARGIN_UM" }
    set outside [samples outside 1 1.08]
    if {[llength $outside]} {
      lassign [worst_reach $outside] worst point
      puts [format "spares: worst reach %.2f um at %.2f %.2f over row sites under placement blockages (%d sampled)" \
        $worst {*}$point [llength $outside]]
    }
  }
}
spares::insert
