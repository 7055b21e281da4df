source flow/common/setup.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/final.odb"}]
read_db $database
set block [ord::get_db_block]
source flow/check_results.tcl

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the specification's mix of one cluster, the reach from every register and the share of cell area
set mix {
  sg13g2_inv_1 2 sg13g2_inv_4 1 sg13g2_buf_1 1 sg13g2_buf_4 1
  sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1
  sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1
  sg13g2_mux2_1 1 sg13g2_sdfrbp_1 1 sg13g2_slgcp_1 1 sg13g2_tiehi 1
}
set tie_low sg13g2_tielo
set tie_fanout 8
set reach_um 150.0
set spread_um 80.0
set area_pct_range {1.0 3.0}

proc centre_um {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A negative run deletes the clusters that DROP_CLUSTER names before the check, which must then fail.
# "nearest" names every cluster within reach of the register that is farthest from every cluster, since
# where clusters stand close together the next one still reaches it (release 3.0's top: 141.3 um with
# the nearest cluster alone deleted).
if {[info exists ::env(DROP_CLUSTER)]} {
  set drop $::env(DROP_CLUSTER)
  if {$drop eq "nearest"} {
    set members {}
    foreach inst [$block getInsts] {
      if {[regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
        dict lappend members $cluster [centre_um $inst]
      }
    }
    set centres {}
    dict for {cluster points} $members {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      dict set centres $cluster [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    set farthest -1.0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
      }
      lassign [centre_um $inst] x y
      set nearest inf
      set nearest_cluster ""
      dict for {cluster centre} $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$distance < $nearest} {
          set nearest $distance
          set nearest_cluster $cluster
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set least_served [list $x $y]
      }
    }
    set drop {}
    dict for {cluster centre} $centres {
      if {hypot([lindex $least_served 0] - [lindex $centre 0], [lindex $least_served 1] - [lindex $centre 1]) <= $reach_um} {
        lappend drop $cluster
      }
    }
    # a register already out of reach leaves nothing to delete, and the run would fail on that miss alone
    if {$drop eq {}} {
      error [format "no cluster within %.0f um of the least-served register, %.1f um from the nearest: nothing to delete" \
        $reach_um $farthest]
    }
  }
  foreach inst [$block getInsts] {
    foreach cluster $drop {
      if {[string match ${cluster}_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
          }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  puts "dropped clusters $drop"
}

# spare cells by name, registers and cell area of the level
set clusters {}
set registers {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
    set spare_area [expr {$spare_area + $area}]
  } elseif {[string match sg13g2_*df* $master_name]} {
    lappend registers $inst
  }
}
check [expr {[dict size $clusters] > 0}] "[dict size $clusters] spare clusters"

# A cell is in use once an input leaves its cluster's tie-low cells or its output drives a load. A
# change in metal alone uses cells, so the mix counts every cell, and the cells in use must be exactly
# those that the level's changes name (SPARES_IN_USE, none by default).
proc spare_use {inst cluster} {
  global tie_low
  set used {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      set tied 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          set driver [$other getInst]
          if {[$other isOutputSignal] && [[$driver getMaster] getName] eq $tie_low
              && [string match ${cluster}_* [$driver getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend used "$pin=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [[$inst getMaster] getName] ne $tie_low} {
      if {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] > 0} {
        lappend used "$pin=[$net getName]"
      }
    }
  }
  return $used
}

# each cluster: the mix, the tie cells' loads, and every cell within the spread of the cluster's centre
set sites {}
set in_use {}
set report [open [report_file spare_clusters.csv] w]
puts $report "# generated by flow/check_spares.tcl from $database: centre of each spare cluster, its cell count, the\n# farthest cell from the centre and the cells in use"
puts $report "cluster,x_um,y_um,cells,spread_um,used"
dict for {cluster members} $clusters {
  set counts {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    dict incr counts [[$inst getMaster] getName]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set used 0
  set unused {}
  foreach inst $members {
    set use [spare_use $inst $cluster]
    if {[llength $use]} {
      incr used
      lappend in_use [list [$inst getName] [[$inst getMaster] getName] $cluster [join $use " "]]
    } else {
      lappend unused $inst
    }
  }
  if {[llength $unused]} {
    lappend sites [list $cluster $x $y]
  }

  set wrong {}
  dict for {master count} $mix {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found != $count} {
      lappend wrong "$master $found of $count"
    }
  }
  set overloaded 0
  set inputs 0
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$inst getMaster] getName] eq $tie_low} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] > $tie_fanout} {
          incr overloaded
        }
      }
    }
  }
  set ties [expr {[dict exists $counts $tie_low] ? [dict get $counts $tie_low] : 0}]
  set wanted_ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
  if {$ties != $wanted_ties} {
    lappend wrong "$tie_low $ties of $wanted_ties"
  }
  set spread 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set spread [expr {max($spread, hypot([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $x, \
      [um [expr {([$box yMin] + [$box yMax]) / 2}]] - $y))}]
  }
  check [expr {[llength $wrong] == 0 && $overloaded == 0 && $spread <= $spread_um}] \
    [format "%s at (%.1f, %.1f) um: %d cells, %d in use, %s, %d inputs, %d ties over %d loads, spread %.1f um" \
      $cluster $x $y [llength $members] $used [expr {[llength $wrong] ? [join $wrong {, }] : "mix as specified"}] \
      $inputs $overloaded $tie_fanout $spread] \
    [expr {[llength $wrong] == 0 && $overloaded == 0 ? "spares.$level.spread.$cluster" : ""}]
  puts $report [format "%s,%.2f,%.2f,%d,%.1f,%d" $cluster $x $y [llength $members] $spread $used]
}
close $report

set report [open [report_file spares_used.csv] w]
puts $report "# generated by flow/check_spares.tcl from $database: spare cells in use and their connections"
puts $report "cell,master,cluster,pins"
foreach cell $in_use {
  puts $report [join $cell ,]
}
close $report
set used_names [lsort [lmap cell $in_use {lindex $cell 0}]]
set expected_names [lsort [expr {[info exists ::env(SPARES_IN_USE)] ? $::env(SPARES_IN_USE) : {}}]]
check [expr {$used_names eq $expected_names}] \
  "[llength $used_names] cells in use ([join $used_names {, }]), the level's changes name [llength $expected_names]"
check [expr {[llength $sites] > 0}] "[llength $sites] of [dict size $clusters] clusters keep unused cells"

# distance from each register's centre to the nearest centre of a cluster that keeps unused cells
set farthest 0.0
set farthest_name ""
set beyond 0
foreach inst $registers {
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest inf
  foreach site $sites {
    lassign $site cluster site_x site_y
    set nearest [expr {min($nearest, hypot($x - $site_x, $y - $site_y))}]
  }
  if {$nearest > $reach_um} {
    incr beyond
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
check [expr {[llength $registers] > 0 && $beyond == 0}] \
  [format "%d registers, %d beyond %.0f um of a cluster, farthest %.1f um (%s)" \
    [llength $registers] $beyond $reach_um $farthest $farthest_name] \
  [expr {$beyond == 1 ? "spares.$level.reach.[string map {\\ {}} $farthest_name]" : ""}]

lassign $area_pct_range low high
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
check [expr {$share >= $low && $share <= $high}] \
  [format "spare cells %.0f um2 of %.0f um2 cell area, %.2f %%, wants %.0f to %.0f %%" $spare_area $cell_area $share $low $high]

if {$failures} {
  puts "spares: $failures checks failed on $database"
  exit 1
}
if {$opens} {
  puts "spares: no check failed on $database, $opens open in signoff/pending"
} else {
  puts "spares: all checks passed on $database"
}
