# the changed nets routed in the scratch design, where every other net is a special net
source flow/common/setup.tcl
source tools/eco_route.tcl
source eco/eco_lib.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach name $kit_macros {
  read_lef [macro_view $name lef]
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $build_dir/eco_scratch.def

set file [open $build_dir/eco_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
set touched [lmap name $names {net $name}]
guide_touched

set_routing_layers -signal Metal1-TopMetal1
eco_layer_range $names Metal2-Metal3
eco_detailed_route [report_file eco_drc.rpt] $names
write_def $build_dir/eco_routed.def
