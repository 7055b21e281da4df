source flow/common/setup.tcl

read_db $build_dir/final.odb

# One corner a session: with several loaded, every view takes the slow clock-to-output.
# Views come from constraints without port drivers, which the top's own cells replace.
set SDC_PORT_DRIVERS 0
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef

file mkdir $build_dir/views
write_abstract_lef $build_dir/views/$top.lef
write_timing_model -library_name ${top}_$corner $build_dir/views/${top}_$corner.lib
