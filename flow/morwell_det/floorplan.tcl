# outline from the partitions: two rows with the band between them, the clock's margin on the west
set site_width 0.48
set row_height 3.78
lassign [master_size corr_partition] partition_width partition_height
set west_margin 30.0
set east_margin 10.0
set south_margin 10.0
set partition_channel 24.0
set band_height 370.0
set die_width [expr {$west_margin + 2 * $partition_width + $partition_channel + $east_margin}]
set die_height [expr {$south_margin + 2 * $partition_height + $band_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 2.88 $row_height [expr {$die_width - 2.88}] [expr {$die_height - $row_height}]]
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
set north_y [expr {$south_margin + $partition_height + $band_height}]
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
set macro_margin $row_height

# context macros stacked at the west end as two facing pairs, pins into the channels
set context_master RM_IHPSG13_1P_64x64_c2_bm_bist
lassign [master_size $context_master] context_width context_height
set context_x [snap_down 40.0 $core_x0 $site_width]
set back_gap [expr {2 * $row_height}]
set context_channel [expr {($band_y1 - $band_y0 - 4 * $context_height - 2 * $macro_margin - $back_gap) / 2}]
if {$context_channel < 45.0} {
  error "context channels of $context_channel um"
}
set y [snap_up [expr {$band_y0 + $macro_margin}] $core_y0 $row_height]
foreach {lower upper} [cells_of $context_master] {
  place_macro -macro_name $lower -location [list $context_x $y] -orientation MX -exact
  set y [snap_down [expr {$y + $context_height + $context_channel}] $core_y0 $row_height]
  place_macro -macro_name $upper -location [list $context_x $y] -orientation R0 -exact
  set y [snap_up [expr {$y + $context_height + $back_gap}] $core_y0 $row_height]
}

# queue macros at the east end, facing each other across the output register
set queue_master RM_IHPSG13_2P_256x32_c2_bm_bist
lassign [master_size $queue_master] queue_width queue_height
set queue_x [snap_down [expr {$die_width - 20.0 - $queue_width}] $core_x0 $site_width]
lassign [cells_of $queue_master] queue_lower queue_upper
set queue_y0 [snap_up [expr {$band_y0 + $macro_margin}] $core_y0 $row_height]
set queue_y1 [snap_down [expr {$band_y1 - $macro_margin - $queue_height}] $core_y0 $row_height]
place_macro -macro_name $queue_lower -location [list $queue_x $queue_y0] -orientation MX -exact
place_macro -macro_name $queue_upper -location [list $queue_x $queue_y1] -orientation R0 -exact

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10.0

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

# ports: clock and reset at the south-west corner, reports east beside the queue, the rest west
set corner_ports {}
set east_ports {}
set west_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact {clk rst_n} $name] >= 0} {
    lappend corner_ports $name
  } elseif {[string match rpt_* $name]} {
    lappend east_ports $name
  } else {
    lappend west_ports $name
  }
}
set queue_channel_y0 [expr {$queue_y0 + $queue_height}]
set_io_pin_constraint -pin_names $corner_ports -region left:[expr {$core_y0 + 4.0}]-30
set_io_pin_constraint -pin_names $west_ports -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names $east_ports -region right:$queue_channel_y0-$queue_y1
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4}
