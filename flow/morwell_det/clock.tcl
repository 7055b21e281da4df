set block [ord::get_db_block]
lassign [ord::get_die_area] die_x0 die_y0 die_width die_height

proc centre_um {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# band between the rows of partitions
set band_y0 0.0
set band_y1 $die_height
set partitions [cells_of corr_partition]
foreach inst $partitions {
  set box [[$block findInst $inst] getBBox]
  if {[$box yMax] / 1000.0 < $die_height / 2} {
    set band_y0 [expr {max($band_y0, [$box yMax] / 1000.0)}]
  } else {
    set band_y1 [expr {min($band_y1, [$box yMin] / 1000.0)}]
  }
}
set band_middle [expr {($band_y0 + $band_y1) / 2}]

# Root gates beside the clock pins of their partitions, on the band's edge, and the datapath's gate
# at the band's centre. They stay put while the trees are built.
set gate_inset 12.0
set root_gates {}
foreach inst $partitions {
  set index [string index $inst end]
  set gate [$block findInst "u_clock_reset.g_part_gate\\\[$index\\\].u_gate.u_icg"]
  set pin [lindex [lindex [[[$block findInst $inst] findITerm clk] getGeometries] 0] 1]
  lassign [centre_um $pin] x y
  set y [expr {$y < $band_middle ? $band_y0 + $gate_inset : $band_y1 - $gate_inset}]
  $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $gate setPlacementStatus PLACED
  lappend root_gates $gate
}
set datapath_gate [$block findInst u_clock_reset.u_dp_gate.u_icg]
$datapath_gate setLocation [ord::microns_to_dbu [expr {$die_width / 2}]] [ord::microns_to_dbu $band_middle]
$datapath_gate setPlacementStatus PLACED

# The core gate, above every other gate of the core, where the clock enters the band: east of the context
# macros' stack, at the band's middle, among the port logic that stays on the running clock.
set stack_east 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "corr_partition"} {
    set box [$inst getBBox]
    if {[$box xMax] / 1000.0 < $die_width / 2} {
      set stack_east [expr {max($stack_east, [$box xMax] / 1000.0)}]
    }
  }
}
set core_gate [$block findInst u_clock_reset.u_core_gate.u_icg]
$core_gate setLocation [ord::microns_to_dbu [expr {$stack_east + $gate_inset}]] [ord::microns_to_dbu $band_middle]
$core_gate setPlacementStatus PLACED

# tree from the port at the south-west corner, with the root gates held where they were put
detailed_placement
foreach inst [concat [list $core_gate $datapath_gate] $root_gates] {
  $inst setPlacementStatus FIRM
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_size $cluster_size -max_skew 0.5
