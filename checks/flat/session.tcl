set_thread_count $::env(THREADS)
source checks/flat/libraries.tcl

# both levels, linked flat
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
# a cell that no netlist or Liberty defines would be an empty box, and its paths would go untimed
if {![link_design -no_black_boxes morwell_det]} {
  error "morwell_det does not link: a cell is in no netlist or Liberty file"
}

set partitions {u_part0 u_part1 u_part2 u_part3}
proc read_parasitics {} {
  global partitions
  foreach instance $partitions {
    read_spef -path $instance $::env(PARTITION_SPEF)
  }
  read_spef $::env(TOP_SPEF)
}

# The SDC picks its port reference from the built tree, so the parasitics come first. Its set_load
# comes after them, so they are read once more.
read_parasitics
set ::SDC_MODE $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc constraints/morwell_det.sdc
set_propagated_clock [all_clocks]
read_parasitics
