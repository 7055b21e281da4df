# outline: the partitions as their abstract gives them, the band as derived
source flow/common/outline.tcl
set outline [derive_outline $::env(PARTITION_NETLIST) $::env(NETLIST)]
lassign [master_size corr_partition] partition_width partition_height
if {abs($partition_width - [dict get $outline partition_width]) > 0.01 || abs($partition_height - [dict get $outline partition_height]) > 0.01} {
  puts "floorplan: the partition's abstract is $partition_width x $partition_height um, not the derived outline"
}
set band_height [dict get $outline band_height]
set die_width [expr {$west_margin + 2 * $partition_width + $partition_channel + $east_margin}]
set die_height [expr {$south_margin + 2 * $partition_height + $band_height + $north_margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source flow/common/tracks.tcl
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set block [ord::get_db_block]

proc inst_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# partitions NW, NE, SW, SE in instance order, mirrored so that every port section faces
# the middle of the band
set east_x [expr {$west_margin + $partition_width + $partition_channel}]
set north_y [expr {$die_height - $north_margin - $partition_height}]
set partition_sites [list \
  [list $west_margin $north_y MY] \
  [list $east_x $north_y R0] \
  [list $west_margin $south_margin R180] \
  [list $east_x $south_margin MX]]
set partitions [cells_of corr_partition]
if {[llength $partitions] != [llength $partition_sites]} {
  error "[llength $partitions] partitions for [llength $partition_sites] sites"
}
# The north row reaches the die's edge, past the last row of sites, where place_macro refuses it.
foreach inst $partitions site $partition_sites {
  lassign $site x y orient
  set partition [$block findInst $inst]
  $partition setOrient $orient
  $partition setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $partition setPlacementStatus FIRM
}

# The partitions route on Metal1 to Metal5 all over, and their abstract leaves gaps between its
# shapes there. The top keeps its own wires out of them on those layers, short of the pins at the edge.
# The partition's fill (flow/common/fill.py) reads partition_inset and keeps clear of that strip.
set tech [ord::get_db_tech]
set partition_inset 3.0
foreach inst $partitions {
  lassign [inst_box $inst] x0 y0 x1 y1
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [ord::microns_to_dbu [expr {$x0 + $partition_inset}]] [ord::microns_to_dbu [expr {$y0 + $partition_inset}]] \
      [ord::microns_to_dbu [expr {$x1 - $partition_inset}]] [ord::microns_to_dbu [expr {$y1 - $partition_inset}]]
  }
}

# band between the rows of partitions
set band_y0 0.0
set band_y1 $die_height
foreach inst $partitions {
  lassign [inst_box $inst] x0 y0 x1 y1
  if {$y1 < $die_height / 2} {
    set band_y0 [expr {max($band_y0, $y1)}]
  } else {
    set band_y1 [expr {min($band_y1, $y0)}]
  }
}

# context macros
# A macro's pins lie along one long edge, and each of its nets runs along the channel in front of that
# edge to the channel's east end. A context macro reads in 5.2 ns at the slow corner, against 6.6 ns in
# the partition, so its read registers need not stand at its pins: they are left to placement, and the
# channel holds only wires. The outline sizes the channels and gives the band the height they need.
set context_master RM_IHPSG13_1P_64x64_c2_bm_bist
lassign [master_size $context_master] context_width context_height
set contexts [cells_of $context_master]

# two facing pairs, lower macro flipped with its pins up, upper one pins down, back to back
foreach channel [context_channels $::env(NETLIST)] {
  lassign $channel lower upper nets height
  puts [format "floorplan: context channel of %s and %s: %d nets, needs %.1f um" $lower $upper $nets $height]
}
# The stack fills the band's height, and the two channels share what the gaps leave. The macros' well
# fingers along their back edges break the kit's NWell rule NW.b1 at gaps of a micron to a partition or
# to each other (run r07); the gaps below passed in run r06.
set stack_margin 5.04
set back_gap 11.24

# The west ports' wires spread out over the band's height in a corridor west of the stack, and cross
# it in the channels and on Metal5 over the macros. Without the corridor they met the channels' own
# nets at the stack's west end and overflowed there (run r04). Cells stay out of the corridor: logic
# there pulled the context nets west and loaded the channels from both ends.
set corridor 100.0
set context_x [snap_down [expr {$core_x0 + $corridor}] $core_x0 $site_width]
set context_channel [expr {floor(($band_y1 - $band_y0 - 4 * $context_height - 2 * $stack_margin - $back_gap) / 2 * 100) / 100}]
puts [format "floorplan: band %.2f um, context channels of %.2f um" [expr {$band_y1 - $band_y0}] $context_channel]
set context_channel_minimum 38.0
if {$context_channel < $context_channel_minimum} {
  error [format "floorplan: context channels of %.2f um, less than %.2f um" $context_channel $context_channel_minimum]
}
set y [expr {$band_y0 + $stack_margin}]
set context_y [list $y [expr {$y + $context_height + $context_channel}] \
  [expr {$y + 2 * $context_height + $context_channel + $back_gap}] \
  [expr {$y + 3 * $context_height + 2 * $context_channel + $back_gap}]]
foreach inst $contexts y $context_y orient {MX R0 MX R0} {
  place_macro -macro_name $inst -location [list $context_x $y] -orientation $orient -exact
}

# queue macros at the east end, facing each other across the output register
set queue_master RM_IHPSG13_2P_256x32_c2_bm_bist
lassign [master_size $queue_master] queue_width queue_height
set queue_x [snap_down [expr {$die_width - 20.0 - $queue_width}] $core_x0 $site_width]
lassign [cells_of $queue_master] queue_lower queue_upper
set queue_y0 [snap_up [expr {$band_y0 + $stack_margin}] $core_y0 $row_height]
set queue_y1 [snap_down [expr {$band_y1 - $stack_margin - $queue_height}] $core_y0 $row_height]
place_macro -macro_name $queue_lower -location [list $queue_x $queue_y0] -orientation MX -exact
place_macro -macro_name $queue_upper -location [list $queue_x $queue_y1] -orientation R0 -exact

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 15.0

# Cells in a context channel would take the tracks that it was sized for: the placer keeps out of
# them, and only legalization and repair may put a cell there.
foreach {lower upper} $contexts {
  lassign [inst_box $lower] x0 y0 x1 lower_top
  lassign [inst_box $upper] x0 upper_bottom
  create_blockage -region [list $x0 [expr {$lower_top + $macro_halo}] $x1 [expr {$upper_bottom - $macro_halo}]] -soft
}

# corridor west of the stack, wires only
create_blockage -region [list $core_x0 $band_y0 [expr {$context_x - $macro_halo}] $band_y1]

# The same holds for the west margin beside the partitions, where the ports' logic went once the
# corridor was closed. Only the clock and reset entry at the south-west corner keeps its rows, 80 um
# of them, so that a spare cluster fits beside the entry's registers.
set entry_height 80.0
lassign [inst_box [lindex $partitions 0]] partition_x0
create_blockage -region [list $core_x0 [expr {$core_y0 + $entry_height}] $partition_x0 $band_y0]
create_blockage -region [list $core_x0 $band_y1 $partition_x0 $core_y1]

# The north row of partitions reaches past the core, where the placer no longer sees it as fixed:
# a blockage over each partition keeps cells out.
foreach inst $partitions {
  lassign [inst_box $inst] x0 y0 x1 y1
  create_blockage -region [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
    [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
}

# no logic in the plain channels between partitions, nor beside the queue macros at the east edge
foreach {west east} $partitions {
  lassign [inst_box $west] x0 y0 x1 y1
  lassign [inst_box $east] ex0
  create_blockage -region [list $x1 $y0 $ex0 $y1]
}
foreach inst [list $queue_lower $queue_upper] {
  lassign [inst_box $inst] x0 y0 x1 y1
  create_blockage -region [list $x1 $y0 $core_x1 $y1]
}

# Ports: clock and reset at the south-west corner below 30 um, reports east beside the queue channel,
# the rest west along the band. They stand where the pin placer put them at the RTL freeze of release
# 1.1, so that the chip sees the same pins in every release.
place_frozen_pins flow/morwell_det/pins.txt
