# Utilization of one level is its standard-cell area (no fill or decap) and its kit macros over the
# area that it owns: the core, less the hardened partitions. The level's own keep-outs (hard blockages
# such as the plain channels between partitions and the wiring corridor) stay in that area, as the
# outline is sized.
read_db $::env(DATABASE)

set block [ord::get_db_block]
set level [$block getName]
set target $::env(TARGET_PCT)
set tolerance $::env(TOLERANCE_PCT)
set report_file $::env(REPORT)

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# rectangles clipped to the core
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
proc clip {box} {
  global core_x0 core_y0 core_x1 core_y1
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, $core_x0)}]
  set y0 [expr {max($y0, $core_y0)}]
  set x1 [expr {min($x1, $core_x1)}]
  set y1 [expr {min($y1, $core_y1)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# area covered by a list of rectangles, overlaps counted once
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# instances by kind
set cell_area 0.0
set cell_count 0
set unplaced 0
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set box [clip [box_microns [$inst getBBox]]]
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend macros $box
    } else {
      lappend partitions $box
    }
  } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cell_count
  }
}
if {$unplaced > 0} {
  puts "utilization: $unplaced instances of $level are not placed"
  exit 1
}

# hard placement blockages
set hard {}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
    continue
  }
  set box [clip [box_microns [$blockage getBBox]]]
  if {$box ne ""} {
    lappend hard $box
  }
}

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set partition_area [union_area $partitions]
set macro_area [union_area $macros]
set outside_area [union_area [concat $partitions $hard]]
set blockage_area [expr {$outside_area - $partition_area}]
set owned_area [expr {$core_area - $partition_area}]
if {$owned_area <= 0.0} {
  puts "utilization: $level owns no area"
  exit 1
}
set placeable_area [expr {$core_area - [union_area [concat $partitions $hard $macros]]}]
if {$placeable_area <= 0.0} {
  puts "utilization: $level has no area left beside its macros"
  exit 1
}
# Cells and the level's own macros over the area that the level owns, as the outline is sized. The
# share of the area beside the macros and outside the blockages is printed too.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $owned_area}]
set beside_macros [expr {100.0 * $cell_area / $placeable_area}]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]

set lines {}
lappend lines "level $level"
lappend lines "database $::env(DATABASE)"
lappend lines [format "core_area_um2 %.1f" $core_area]
lappend lines [format "partition_area_um2 %.1f (%d)" $partition_area [llength $partitions]]
lappend lines [format "macro_area_um2 %.1f (%d)" $macro_area [llength $macros]]
lappend lines [format "hard_blockage_area_um2 %.1f (%d hard blockages, area outside the partitions; %d soft blockages kept)" \
  $blockage_area [llength $hard] $soft]
lappend lines [format "owned_area_um2 %.1f (core less partitions)" $owned_area]
lappend lines [format "placeable_area_um2 %.1f (owned less hard blockages and macros)" $placeable_area]
lappend lines [format "cell_area_um2 %.1f (%d cells)" $cell_area $cell_count]
lappend lines [format "utilization_pct %.2f (cell and macro area over owned area)" $utilization]
lappend lines [format "beside_macros_pct %.2f (cell area over placeable area, not judged)" $beside_macros]
lappend lines [format "target_pct %.1f +- %.1f" $target $tolerance]
lappend lines "$verdict utilization $level"

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$verdict ne "PASS"} {
  exit 1
}
