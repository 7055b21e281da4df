source flow/common/setup.tcl
source flow/common/outline.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/place.odb"}]
read_db $database
set outline [derive_outline $::env(PARTITION_NETLIST) $::env(TOP_NETLIST)]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source flow/check_results.tcl

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# targets of the floorplan, from the specification
set targets {
  corr_partition {
    utilization 63.0
    layers {Metal5 TopMetal1}
    chains {0 1 2 3}
    macros {
      RM_IHPSG13_2P_512x32_c2_bm_bist {2 R0}
      RM_IHPSG13_1P_512x64_c2_bm_bist {1 R0}
    }
  }
  morwell_det {
    utilization 62.0
    layers {TopMetal1 TopMetal2}
    chains {16 17 18 19}
    macros {
      corr_partition {4 {MY R0 R180 MX}}
      RM_IHPSG13_1P_64x64_c2_bm_bist {4 {MX R0 MX R0}}
      RM_IHPSG13_2P_256x32_c2_bm_bist {2 {MX R0}}
    }
  }
}
set target [dict get $targets $level]
set halo 5.0
set utilization_tolerance 2.0
set die_limit_mm2 7.0
set aspect_tolerance 0.03

# outline: the derived one, within the allocation at 1.5:1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
if {$level eq "corr_partition"} {
  set width [dict get $outline partition_width]
  set height [dict get $outline partition_height]
} else {
  set width [dict get $outline die_width]
  set height [dict get $outline die_height]
  set die_mm2 [expr {$die_x1 * $die_y1 * 1e-6}]
  check [expr {$die_mm2 <= $die_limit_mm2}] [format "die of %.3f mm2, allocation %.1f mm2" $die_mm2 $die_limit_mm2]
  check [near [expr {$die_x1 / $die_y1}] $die_aspect [expr {$die_aspect * $aspect_tolerance}]] \
    [format "die aspect %.3f:1, wants %.1f:1 within %.0f %%" [expr {$die_x1 / $die_y1}] $die_aspect [expr {100 * $aspect_tolerance}]]
}
check [expr {[near $die_x1 $width 0.01] && [near $die_y1 $height 0.01]}] \
  [format "die %.2f x %.2f um, derived %.2f x %.2f um" $die_x1 $die_y1 $width $height]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# macros: count, orientation (in order of height, then of name), manufacturing grid
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend macros [$master getName] $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}
dict for {name expected} [dict get $target macros] {
  lassign $expected count orients
  set found [expr {[dict exists $macros $name] ? [dict get $macros $name] : {}}]
  check [expr {[llength $found] == $count}] "[llength $found] of $count $name"
  set keyed {}
  foreach inst $found {
    lappend keyed [list [um [[$inst getBBox] yMin]] [$inst getName] $inst]
  }
  set index 0
  foreach item [lsort -real -index 0 [lsort -dictionary -index 1 $keyed]] {
    set inst [lindex $item 2]
    set orient [expr {[llength $orients] == 1 ? $orients : [lindex $orients $index]}]
    if {$name eq "corr_partition"} {
      set orient [lindex $orients [lsearch -exact {u_part0 u_part1 u_part2 u_part3} [$inst getName]]]
    }
    check [expr {[$inst getOrient] eq $orient}] "[$inst getName] is [$inst getOrient], wants $orient"
    lassign [$inst getLocation] x y
    check [expr {$x % $grid == 0 && $y % $grid == 0}] "[$inst getName] on the manufacturing grid"
    incr index
  }
}

proc macro_boxes {master} {
  global macros
  set boxes {}
  if {[dict exists $macros $master]} {
    foreach inst [dict get $macros $master] {
      lappend boxes [box_um [$inst getBBox]]
    }
  }
  return [lsort -real -index 1 $boxes]
}

# keep-outs: no cell within the halo of a macro or inside a placement blockage
set keep_outs {}
dict for {name insts} $macros {
  foreach inst $insts {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend keep_outs [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] "halo of [$inst getName]"
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend keep_outs [box_um [$blockage getBBox]] "blockage at [box_um [$blockage getBBox]]"
  }
}
foreach {box what} $keep_outs {
  lassign $box kx0 ky0 kx1 ky1
  set inside 0
  foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      incr inside
    }
  }
  check [expr {$inside == 0}] "$inside cells in the $what"
}

# utilization as sign-off counts it: cells, taps and kit macros over the core, at the top over the
# part of the core that the partitions leave
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set standard_cells $cell_area
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
dict for {name insts} $macros {
  foreach inst $insts {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x0 [expr {max($x0, $core_x0)}]
    set y0 [expr {max($y0, $core_y0)}]
    set x1 [expr {min($x1, $core_x1)}]
    set y1 [expr {min($y1, $core_y1)}]
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    if {$name eq "corr_partition"} {
      set free_area [expr {$free_area - $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set utilization [expr {100.0 * $cell_area / $free_area}]
set wanted [dict get $target utilization]
check [near $utilization $wanted $utilization_tolerance] \
  "utilization [format %.1f $utilization]% ([format %.0f $cell_area] um2 over [format %.0f $free_area] um2), wants $wanted% +- $utilization_tolerance" \
  utilization_$level
set netlist_cells [dict get $outline ${level}_cells]
puts [format "growth of the standard cells since synthesis: %.3f (%.0f um2 placed, %.0f um2 synthesized), outline allows %.2f" \
  [expr {$standard_cells / $netlist_cells}] $standard_cells $netlist_cells [dict get $outline_growth $level]]

# routing layers
lassign [dict get $target layers] signal_top supply_top
set top_level [[$tech findLayer $signal_top] getRoutingLevel]
check [expr {[$block getMaxRoutingLayer] == $top_level}] "signal routing up to level [$block getMaxRoutingLayer], wants $signal_top"
set high_pins 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
check [expr {$high_pins == 0}] "$high_pins signal pins above $signal_top"

# supply: pins on the top supply layer, straps on it and above
set supply_level [[$tech findLayer $supply_top] getRoutingLevel]
foreach net_name {VDD VSS} {
  set port [$block findBTerm $net_name]
  set levels {}
  set pins 0
  if {$port ne "NULL"} {
    foreach pin [$port getBPins] {
      incr pins
      foreach box [$pin getBoxes] {
        lappend levels [[$box getTechLayer] getName]
      }
    }
  }
  set levels [lsort -unique $levels]
  if {$level eq "corr_partition"} {
    check [expr {$levels eq $supply_top}] "$net_name pins on $levels, wants $supply_top"
  } else {
    check [expr {$levels eq $signal_top && $pins == 6}] "$net_name taps: $pins on $levels, wants 6 on $signal_top"
  }
}

# TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side over 50 um
set wide {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend wide [box_um $box]
      }
    }
  }
}
set close 0
foreach a $wide {
  lassign $a ax0 ay0 ax1 ay1
  foreach b $wide {
    lassign $b bx0 by0 bx1 by1
    if {$a eq $b || $by0 < $ay1 || [expr {min($ay1 - $ay0, $by1 - $by0)}] <= 5.0} {
      continue
    }
    set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    if {$run > 50.0 && $by0 - $ay1 < 5.0} {
      incr close
    }
  }
}
if {$level eq "morwell_det"} {
  check [expr {[llength $wide] > 0 && $close == 0}] "[llength $wide] TopMetal2 straps, $close pairs closer than 5 um"
}

# band between the rows of partitions
set band_y0 0.0
set band_y1 $die_y1
if {$level eq "morwell_det"} {
  foreach inst [dict get $macros corr_partition] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$y1 < $die_y1 / 2} {
      set band_y0 [expr {max($band_y0, $y1)}]
    } else {
      set band_y1 [expr {min($band_y1, $y0)}]
    }
  }
  puts [format "band from %.2f to %.2f um, %.2f um high, derived %.2f um" $band_y0 $band_y1 \
    [expr {$band_y1 - $band_y0}] [dict get $outline band_height]]
}

# ports
proc port_sides {} {
  global block die_x1 die_y1
  set sides {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$port getBPins] {
      lassign [box_um [$pin getBBox]] x0 y0 x1 y1
      set side [expr {$x0 <= 0 ? "west" : $x1 >= $die_x1 ? "east" : $y0 <= 0 ? "south" : $y1 >= $die_y1 ? "north" : "inside"}]
      dict set sides [$port getName] [list $side $x0 $y0 $x1 $y1]
    }
  }
  return $sides
}
set sides [port_sides]
set misplaced {}
dict for {name where} $sides {
  lassign $where side x0 y0 x1 y1
  if {$level eq "corr_partition"} {
    set ok [expr {$side eq "south" && $x1 <= 580.0}]
  } elseif {$name in {clk rst_n}} {
    set ok [expr {$side eq "west" && $y1 <= 30.0}]
  } elseif {[string match rpt_* $name]} {
    set ok [expr {$side eq "east"}]
  } else {
    set ok [expr {$side eq "west" && $y0 >= $band_y0 && $y1 <= $band_y1}]
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
check [expr {[dict size $sides] > 0 && [llength $misplaced] == 0}] "[dict size $sides] ports, misplaced: [lrange $misplaced 0 9]"

# floorplan of each level
if {$level eq "corr_partition"} {
  set history [macro_boxes RM_IHPSG13_2P_512x32_c2_bm_bist]
  set replica [lindex [macro_boxes RM_IHPSG13_1P_512x64_c2_bm_bist] 0]
  lassign $replica rx0 ry0 rx1 ry1
  foreach box $history {
    lassign $box hx0 hy0 hx1 hy1
    check [expr {$hy1 >= $core_y1 - 3.78}] "history macro at [format %.1f $hx0] along the north edge"
    check [expr {$hy0 - $ry1 >= 70.0 && $hy0 - $ry1 < 70.0 + 3.78 || $hx1 <= $rx0}] \
      "history macro at [format %.1f $hx0] [format %.2f [expr {$hy0 - $ry1}]] um above the replica"
  }
  check [expr {$rx1 >= $core_x1 - 0.48}] "replica at the east end, away from the centre line"
} else {
  # partitions NW, NE, SW, SE with the plan's margins and a plain channel of at most 25 um
  lassign [master_size corr_partition] partition_width partition_height
  set east_x [expr {$die_x1 - $east_margin - $partition_width}]
  set north_y [expr {$die_y1 - $north_margin - $partition_height}]
  set sites [list [list $west_margin $north_y] [list $east_x $north_y] [list $west_margin $south_margin] [list $east_x $south_margin]]
  foreach name {u_part0 u_part1 u_part2 u_part3} site $sites {
    set inst [$block findInst $name]
    lassign [box_um [$inst getBBox]] x0 y0
    check [expr {[near $x0 [lindex $site 0] 0.001] && [near $y0 [lindex $site 1] 0.001]}] "$name at $x0 $y0, wants $site"
  }
  set channel [expr {$east_x - $west_margin - $partition_width}]
  check [expr {$channel > 0 && $channel <= 25.0}] [format "channel of %.2f um between the partitions of a row" $channel]

  # context macros at the west end of the band as two facing pairs, queue macros at the east end
  set contexts [macro_boxes RM_IHPSG13_1P_64x64_c2_bm_bist]
  foreach box $contexts {
    lassign $box x0 y0 x1 y1
    check [expr {$x0 >= $west_margin + 60.0 && $x0 <= $west_margin + 120.0 && $y0 >= $band_y0 && $y1 <= $band_y1}] \
      "context macro at the band's west end, east of the wiring corridor: x $x0 to $x1, y $y0 to $y1"
  }
  foreach {lower upper} $contexts {
    set channel [expr {[lindex $upper 1] - [lindex $lower 3]}]
    check [expr {$channel >= 38.0}] "context channel of [format %.2f $channel] um"
  }
  foreach box [macro_boxes RM_IHPSG13_2P_256x32_c2_bm_bist] {
    lassign $box x0 y0 x1 y1
    check [expr {$x1 >= $die_x1 - $east_margin - 20.0 && $y0 >= $band_y0 && $y1 <= $band_y1}] "queue macro at the band's east end: x $x0 to $x1"
  }

  # nothing in front of a partition's port section: no macro within the band across its pins
  set sections {}
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    set inst [$block findInst $name]
    set xs {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        lappend xs [um [$box xMin]] [um [$box xMax]]
      }
    }
    set xs [lsort -real $xs]
    lappend sections [list [lindex $xs 0] [lindex $xs end]]
  }
  set blocked 0
  foreach section $sections {
    lassign $section sx0 sx1
    foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
      foreach box [macro_boxes $master] {
        if {[lindex $box 0] < $sx1 && [lindex $box 2] > $sx0} {
          incr blocked
        }
      }
    }
  }
  check [expr {$blocked == 0}] "port sections [lsort -unique $sections] free of macros"

  # supply taps near a sixth, half and five sixths of the width on the north and south edges
  foreach net_name {VDD VSS} {
    set taps {}
    foreach pin [[$block findBTerm $net_name] getBPins] {
      lassign [box_um [$pin getBBox]] x0 y0 x1 y1
      lappend taps [list [expr {($x0 + $x1) / 2}] [expr {$y0 <= 0 ? "south" : $y1 >= $die_y1 ? "north" : "inside"}]]
    }
    foreach x [list [expr {$die_x1 / 6}] [expr {$die_x1 / 2}] [expr {5 * $die_x1 / 6}]] {
      foreach edge {south north} {
        set found 0
        foreach tap $taps {
          if {[near [lindex $tap 0] $x 40.0] && [lindex $tap 1] eq $edge} {
            set found 1
          }
        }
        check $found "$net_name tap on the $edge edge near x = $x"
      }
    }
  }
}

# a chain runs from scan_in to scan_out through scan flops, buffers and inverter pairs
proc buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && [llength [inputs_of $inst]] == 1}]
}

proc inputs_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# scan: no plain flop left, every scan flop enabled by scan_en and on one chain; spare flops stay off
# the chains, with their inputs tied (make check-spares)
set plain 0
set scan {}
set spare_flops 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops [string match sg13g2_sdf* $name]
  } elseif {[string match sg13g2_dfrbp* $name]} {
    incr plain
  } elseif {[string match sg13g2_sdf* $name]} {
    lappend scan $inst
  }
}
check [expr {$plain == 0}] "$plain flops without scan"
puts "info: $spare_flops spare flops left out of the chains"
check [expr {[llength $scan] > 0 || [llength $cells] == 0}] "[llength $scan] scan flops"
set enable [[$block findBTerm scan_en] getNet]
set unenabled 0
foreach inst $scan {
  set sce [[$inst findITerm SCE] getNet]
  for {set step 0} {$sce ne "NULL" && $sce ne $enable && $step < 100} {incr step} {
    set driver [driver_of $sce]
    if {$driver eq "" || ![buffer $driver]} {
      break
    }
    set sce [[lindex [inputs_of $driver] 0] getNet]
  }
  if {$sce ne $enable} {
    incr unenabled
  }
}
check [expr {$unenabled == 0}] "$unenabled scan flops not enabled by scan_en"

proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
# the scan pins and ports that a net reaches through buffers
proc reached {net} {
  set nets [list $net]
  set found {}
  for {set k 0} {$k < [llength $nets]} {incr k} {
    set current [lindex $nets $k]
    foreach port [$current getBTerms] {
      lappend found [$port getName]
    }
    foreach iterm [next_loads $current] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[buffer $inst] && [output_of $inst] ne "NULL"} {
        lappend nets [output_of $inst]
      }
    }
  }
  return $found
}

set on_chain 0
foreach chain [dict get $target chains] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set status "open"
  for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
    set found [reached $net]
    if {"scan_out\[$chain\]" in $found} {
      set status "closed"
      break
    }
    set flops [lsearch -all -inline -glob $found *_p_odb__dbInst]
    if {[llength $flops] != 1} {
      set status "open after $length flops, [llength $flops] next flops"
      break
    }
    incr length
    set net [[lindex $flops 0] findITerm Q]
    set net [$net getNet]
  }
  incr on_chain $length
  check [expr {$status eq "closed" && $length > 0}] "chain $chain $status with $length flops"
}
check [expr {$on_chain == [llength $scan]}] "$on_chain of [llength $scan] scan flops on the chains"

# the top's ports of the partitions' chains: chain 4p+c is partition p's chain c
if {$level eq "morwell_det"} {
  proc buffered {net} {
    set nets [list $net]
    for {set k 0} {$k < [llength $nets]} {incr k} {
      foreach iterm [next_loads [lindex $nets $k]] {
        if {[buffer [$iterm getInst]]} {
          lappend nets [output_of [$iterm getInst]]
        }
      }
    }
    return $nets
  }
  set wrong 0
  foreach p {0 1 2 3} {
    foreach c {0 1 2 3} {
      set chain [expr {4 * $p + $c}]
      set inst [$block findInst u_part$p]
      set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set scan_out [[$inst findITerm "scan_out\[$c\]"] getNet]
      if {$scan_in eq "NULL" || [[$inst findITerm "scan_in\[$c\]"] getNet] ni [buffered $scan_in]} {
        incr wrong
      }
      if {$scan_out eq "NULL" || [[$block findBTerm "scan_out\[$chain\]"] getNet] ni [buffered $scan_out]} {
        incr wrong
      }
    }
  }
  check [expr {$wrong == 0}] "$wrong partition chain ports joined to other top ports"
}

puts "layout check of $level on $database: $failures failed"
if {$failures > 0} {
  exit 1
}
