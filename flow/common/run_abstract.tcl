source flow/common/setup.tcl

read_db $build_dir/final.odb
set views_dir [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$build_dir/views"}]
file mkdir $views_dir
set ::clock_tree_built 1

# constraints of one mode (CONSTRAINT_MODE), with every corner loaded
# The parasitics are read first, so that each port budget takes as its reference the register nearest
# the mean clock arrival with the routed wires, as sign-off measures it. The written file is plain SDC,
# without the mode switch and without the helper that the project's constraints source.
if {[info exists ::env(CONSTRAINT_MODE)]} {
  set ::SDC_MODE $::env(CONSTRAINT_MODE)
  foreach view_corner $corners {
    read_spef -corner $view_corner $build_dir/final_$view_corner.spef
  }
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set sdc_file $views_dir/${top}_$::SDC_MODE.sdc
  write_sdc $sdc_file

  # Driving cells are written with the name of the first corner's library, which a session of another
  # corner does not hold, so the name is dropped and each corner takes its own sg13g2_buf_4.
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  regsub -all { -library \S+} $text {} text
  set channel [open $sdc_file w]
  puts -nonewline $channel $text
  close $channel

  # The port budgets count from a register inside the block, which a timer of the Liberty views
  # cannot see, so the mean clock arrival at the registers goes with the SDC, per clock and corner.
  set channel [open $views_dir/${top}_$::SDC_MODE.arrival w]
  foreach clock [all_clocks] {
    foreach view_corner $corners {
      set arrival [mean_clock_arrival [get_name $clock] $view_corner]
      puts $channel [format "%s %s %.4f" [get_name $clock] $view_corner $arrival]
    }
  }
  close $channel
  exit
}

# One corner a session: with several loaded, every view takes the slow clock-to-output.
# Views come from constraints without port drivers, which the top's own cells replace.
set SDC_PORT_DRIVERS 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef

write_abstract_lef $views_dir/$top.lef
write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib
