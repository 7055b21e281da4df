source flow/common/setup.tcl

read_db $build_dir/floorplan.odb
read_sdc $::env(SDC)
set_max_transition $repair_max_slew [current_design]
source $platform_dir/setRC.tcl

source flow/common/guides.tcl
source flow/$level/place.tcl

# Cells left over a large macro or partition see no density slope there and stay: end at a low overflow.
global_placement -timing_driven -density $place_density -overflow 0.03
write_db $build_dir/place_global.odb

source flow/common/scan.tcl
stitch_scan_chains $scan_domains $first_scan_chain

# spare clusters over the placed registers, off the chains
source flow/common/spares.tcl
insert_spare_clusters

# a buffer at every port, so that the level's ports see one known cell, then electrical repair and
# setup at the slow corner with ideal clocks
buffer_ports -inputs -outputs
# the port buffers stay through every repair, which the slew limit would otherwise fold into the logic
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    [[lindex $iterms 0] getInst] setDoNotTouch 1
    incr port_buffers
  }
}
puts "place: $port_buffers port buffers kept"
estimate_parasitics -placement
repair_design
join_fences
detailed_placement
estimate_parasitics -placement
repair_timing -setup
join_fences
detailed_placement
optimize_mirroring
check_placement

write_db $build_dir/place.odb
write_def $build_dir/placed.def

# placed timing
estimate_parasitics -placement
report_design_area
report_cell_usage
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end > [report_file place_endpoints.rpt]
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > [report_file place_paths.rpt]
# ends within 5 % of the period as well, to see what is close
report_failing_paths -slack_max 0.4 -max_count 50 -file [report_file place_failing.json]

# congestion from a global route of the placed design; the database above stays unrouted
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file [report_file place_congestion.rpt]
