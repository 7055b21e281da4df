# the router's own controls for a change in metal alone (tools/README.rst)

# nets given a layer range keep to it when the router moves them
proc eco_layer_range {names layers} {
  set_net_routing -layers $layers [get_nets $names]
}

# Without timing, nets routed first keep to their layers and give way last, so the new wires move
# neighbours below Metal4 only.
proc eco_detailed_route {report first_nets} {
  detailed_route -output_drc $report -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1 \
    -no_timing -first_nets $first_nets
}
