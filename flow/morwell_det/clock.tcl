set block [ord::get_db_block]
lassign [ord::get_die_area] die_x0 die_y0 die_width die_height

proc centre_um {box} {
  return [list [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}] \
    [expr {[ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]]
}

# Cells put by hand, to be held while the trees are built. A register is named by its RTL name, which
# synthesis extends with the kind of flip-flop.
set held {}
set inst_names [lmap inst [$block getInsts] {$inst getName}]
proc hold_at {name x y} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    foreach candidate $::inst_names {
      if {[string first "$name\$_DFF_" $candidate] == 0} {
        set inst [$block findInst $candidate]
        break
      }
    }
  }
  if {$inst eq "NULL"} {
    error "clock: no cell $name to place"
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::held $inst
}

# band between the rows of partitions
set band_y0 0.0
set band_y1 $die_height
set partitions [cells_of corr_partition]
foreach inst $partitions {
  set box [[$block findInst $inst] getBBox]
  if {[ord::dbu_to_microns [$box yMax]] < $die_height / 2} {
    set band_y0 [expr {max($band_y0, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set band_y1 [expr {min($band_y1, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set band_middle [expr {($band_y0 + $band_y1) / 2}]

# Root gates beside the clock pins of their partitions, on the band's edge, and the datapath's gate
# at the band's centre, each with its enable register beside it, so that no long wire ends at an early
# clock. The core reset's synchronizer stands at the centre of the partitions' reset pins, since the
# reset trees behind those pins leave the least time of all its loads.
set gate_inset 12.0
set register_step 8.0
set reset_x 0.0
set reset_y 0.0
foreach inst $partitions {
  set index [string index $inst end]
  set partition [$block findInst $inst]
  lassign [centre_um [lindex [lindex [[$partition findITerm clk] getGeometries] 0] 1]] x y
  set y [expr {$y < $band_middle ? $band_y0 + $gate_inset : $band_y1 - $gate_inset}]
  hold_at "u_clock_reset.g_part_gate\\\[$index\\\].u_gate.u_icg" $x $y
  hold_at "u_clock_reset.part_gate_en\\\[$index\\\]" [expr {$x + $register_step}] $y

  lassign [centre_um [lindex [lindex [[$partition findITerm rst_n] getGeometries] 0] 1]] x y
  set reset_x [expr {$reset_x + $x / [llength $partitions]}]
  set reset_y [expr {$reset_y + $y / [llength $partitions]}]
}
hold_at u_clock_reset.u_port_reset.stage1 $reset_x [expr {$reset_y - $register_step}]
hold_at u_clock_reset.u_port_reset.stage2 $reset_x $reset_y
hold_at u_clock_reset.u_dp_gate.u_icg [expr {$die_width / 2}] $band_middle
hold_at u_clock_reset.dp_gate_en [expr {$die_width / 2 + $register_step}] $band_middle

# The core gate, above every other gate of the core, where the clock enters the band: east of the context
# macros' stack, at the band's middle, among the port logic that stays on the running clock. Its enable
# and reset registers stand beside it, and so do the running registers whose events open it within the
# cycle: the sample set's hold flag, the TAP request synchronizer and its acknowledge, and the bus request
# synchronizer, which opens it through the bridge's unit enable.
set stack_east 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "corr_partition"} {
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box xMax]] < $die_width / 2} {
      set stack_east [expr {max($stack_east, [ord::dbu_to_microns [$box xMax]])}]
    }
  }
}
set core_x [expr {$stack_east + $gate_inset}]
hold_at u_clock_reset.u_core_gate.u_icg $core_x $band_middle
set core_registers {u_clock_reset.core_gate_en u_clock_reset.gate_rst_n u_sample_input.hold_valid
  u_ahb_bridge.u_req_sync.q u_bist_ctrl.u_req_sync.q u_bist_ctrl.bist_ack}
foreach name $core_registers {
  set y [expr {$band_middle + $register_step * ([lsearch $core_registers $name] + 1)}]
  hold_at $name $core_x $y
}

# The sample slot gates take their enable from the west port's hydrophone field within the port budget:
# they stand at the first rows east of the stack, level with the port's pins.
lassign [centre_um [[lindex [[$block findBTerm smp_valid] getBPins] 0] getBBox]] pin_x pin_y
set slot_y [expr {min(max($pin_y, $band_y0 + $gate_inset), $band_y1 - $gate_inset)}]
set slot_x $core_x
foreach inst [lsort -dictionary $inst_names] {
  if {[string match {u_sample_input.g_slot*.u_gate.u_icg} $inst]} {
    hold_at $inst $slot_x $slot_y
    set slot_x [expr {$slot_x + $register_step}]
  }
}

# Tree from the port at the south-west corner, with the gates and their registers held where they were
# put.
detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_size $cluster_size -max_skew 0.5
