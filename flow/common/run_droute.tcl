source flow/common/setup.tcl

read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [report_file route_drc.rpt] -bottom_routing_layer Metal1 \
  -top_routing_layer $top_layer -verbose 1
check_antennas -report_file [report_file route_antenna.rpt]

write_db $build_dir/route.odb
