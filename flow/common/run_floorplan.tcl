source flow/common/setup.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach name $kit_macros {
  read_lef [macro_view $name lef]
}
foreach lef $block_lefs {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

source flow/$level/floorplan.tcl
set_routing_layers -signal $signal_layers

source flow/common/scan.tcl
swap_scan_flops

source flow/$level/pdn.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

report_design_area
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
