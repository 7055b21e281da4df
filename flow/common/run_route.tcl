source flow/common/setup.tcl

read_db $build_dir/clock.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_max_transition $repair_max_slew [current_design]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

# global route, which stops on overflow
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source flow/$level/route.tcl
global_route -congestion_iterations 50 -congestion_report_file [report_file route_congestion.rpt]

# repair on global-route parasitics, then route again where cells moved
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file route_congestion_repaired.rpt]
check_placement

# diodes where long wires reach a gate, such as those from the ports, before the rows are filled
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement

# fill before the detailed route, so the router sees the final rows
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/groute.odb

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_failing_paths -max_count 50 -file [report_file groute_failing.json]
