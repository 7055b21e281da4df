# Spare cells for changes in metal alone. Each cluster holds the mix below, with every input on a
# tie-low cell and every output open. A tie-high cell in each cluster stays free as a source of
# logic one.
set spare_mix {
  sg13g2_inv_1 2
  sg13g2_inv_4 1
  sg13g2_buf_1 1
  sg13g2_buf_4 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_and2_1 1
  sg13g2_or2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_xor2_1 1
  sg13g2_xnor2_1 1
  sg13g2_mux2_1 1
  sg13g2_sdfrbp_1 1
  sg13g2_slgcp_1 1
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
# a cluster is laid out in rows of this width before legalization
set spare_row_width 40.0

# Clusters stand on a grid of tiles over the flip-flops, each at the register nearest the centre of
# its tile's registers. Legalization moves the cells up to about 20 um, so every register is first
# brought within the reach less that margin.
set spare_pitch 200.0
set spare_reach 150.0
set spare_margin 20.0

proc spare_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_*df* $name] && ![string match spare_* [$inst getName]]}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cluster sites in database units, from the placed registers
proc spare_sites {} {
  global spare_pitch spare_reach spare_margin
  set block [ord::get_db_block]
  set pitch [ord::microns_to_dbu $spare_pitch]
  set core [$block getCoreArea]
  set registers {}
  set tiles {}
  foreach inst [$block getInsts] {
    if {[spare_register $inst]} {
      lassign [inst_centre $inst] x y
      lappend registers [list $x $y]
      set tile [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]
      dict lappend tiles $tile [list $x $y]
    }
  }

  set sites {}
  foreach tile [lsort -dictionary [dict keys $tiles]] {
    set points [dict get $tiles $tile]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set mean_x [expr {$sum_x / [llength $points]}]
    set mean_y [expr {$sum_y / [llength $points]}]
    set best {}
    set best_distance inf
    foreach point $points {
      lassign $point x y
      set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
      if {$distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lappend sites $best
  }

  # a further cluster at the farthest register until every register is in reach
  set reach [ord::microns_to_dbu [expr {$spare_reach - $spare_margin}]]
  while {1} {
    set farthest {}
    set farthest_distance 0
    foreach register $registers {
      lassign $register x y
      set nearest inf
      foreach site $sites {
        lassign $site site_x site_y
        set nearest [expr {min($nearest, hypot($x - $site_x, $y - $site_y))}]
      }
      if {$nearest > $farthest_distance} {
        set farthest $register
        set farthest_distance $nearest
      }
    }
    if {$farthest_distance <= $reach} {
      break
    }
    lappend sites $farthest
  }
  return $sites
}

# A cluster's cells start in two rows at its site; detailed placement then legalizes them. Spare
# combinational and tie cells are dont_touch for every later repair. The flip-flop is left free, as
# the clock tree builder stops on a dont_touch register, and nothing times it since its clock is tied.
proc insert_spare_clusters {} {
  global spare_mix spare_tie_low spare_tie_high spare_tie_fanout spare_row_width
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set sites [spare_sites]
  set cluster 0
  set cells 0
  foreach site $sites {
    lassign $site site_x site_y
    set prefix [format spare_%02d $cluster]
    set members {}
    dict for {master count} $spare_mix {
      for {set index 0} {$index < $count} {incr index} {
        set kind [regsub {^sg13g2_} $master {}]
        lappend members [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
      }
    }

    # inputs on tie-low cells of at most the kit's fanout each
    set inputs {}
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
      set index [llength $ties]
      set tie [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${prefix}_tielo_$index]
      set net [odb::dbNet_create $block ${prefix}_low_$index]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend ties $tie
    }
    lappend ties [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${prefix}_tiehi_0]

    set x $site_x
    set y $site_y
    set row_width 0
    foreach inst [concat $members $ties] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      if {$x - $site_x > [ord::microns_to_dbu $spare_row_width]} {
        set x $site_x
        set y [expr {$y + $row_height}]
      }
      if {![string match *sdfrbp* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
      incr cells
    }
    incr cluster
  }
  global_connect
  puts "spares: $cluster clusters of [expr {$cells / max(1, $cluster)}] cells, $cells cells"
}
