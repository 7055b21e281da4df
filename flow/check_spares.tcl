source flow/common/setup.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/final.odb"}]
read_db $database
set block [ord::get_db_block]
set failures 0

proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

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
set area_pct_range {1.0 3.0}

# a negative run: DROP_CLUSTER names clusters to delete before the check, which must then fail
if {[info exists ::env(DROP_CLUSTER)]} {
  foreach inst [$block getInsts] {
    foreach cluster $::env(DROP_CLUSTER) {
      if {[string match ${cluster}_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
          }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
  }
  puts "dropped clusters $::env(DROP_CLUSTER)"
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

# each cluster: the mix, every input on a tie-low cell of its own cluster, every output open
set sites {}
set report [open [report_file spare_clusters.csv] w]
puts $report "cluster,x_um,y_um,cells,spread_um"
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
  lappend sites [list $cluster $x $y]

  set wrong {}
  dict for {master count} $mix {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found != $count} {
      lappend wrong "$master $found of $count"
    }
  }
  set untied 0
  set driven 0
  set overloaded 0
  set inputs 0
  foreach inst $members {
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        incr inputs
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
          incr untied
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$master_name eq $tie_low} {
          if {$loads > $tie_fanout} {
            incr overloaded
          }
        } elseif {$loads > 0} {
          incr driven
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
  check [expr {[llength $wrong] == 0 && $untied == 0 && $driven == 0 && $overloaded == 0}] \
    [format "%s at (%.1f, %.1f) um: %d cells, %s, %d of %d inputs untied, %d outputs driving, spread %.1f um" \
      $cluster $x $y [llength $members] [expr {[llength $wrong] ? [join $wrong {, }] : "mix as specified"}] \
      $untied $inputs $driven $spread]
  puts $report [format "%s,%.2f,%.2f,%d,%.1f" $cluster $x $y [llength $members] $spread]
}
close $report

# distance from each register's centre to the nearest cluster's centre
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
    [llength $registers] $beyond $reach_um $farthest $farthest_name]

lassign $area_pct_range low high
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
check [expr {$share >= $low && $share <= $high}] \
  [format "spare cells %.0f um2 of %.0f um2 cell area, %.2f %%, wants %.0f to %.0f %%" $spare_area $cell_area $share $low $high]

if {$failures} {
  puts "spares: $failures checks failed on $database"
  exit 1
}
puts "spares: all checks passed on $database"
