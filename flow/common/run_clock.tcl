source flow/common/setup.tcl

read_db $build_dir/place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# The kit's fanout limit of 8 binds the clock too: leaves of at most eight sinks. A distance between
# buffers of 200 um doubled the partition's insertion (16 levels against 7), so the tree builder spaces
# its buffers itself.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cluster_size 8

source flow/common/macro_clock.tcl
detach_macro_clocks

source flow/$level/clock.tcl

attach_macro_clocks sg13g2_buf_8
global_connect

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# macro leads
# A level may ask for a fixed lead. Without one each macro's lead balances its read and input paths.
estimate_parasitics -placement
report_macro_clocks -1e9 [report_file clock_macros_first.rpt]
lead_macro_clocks [expr {[info exists macro_clock_lead] ? $macro_clock_lead : "balance"}] $clock_buffers \
  sg13g2_buf_16
global_connect

repair_timing -setup
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement

write_db $build_dir/clock.odb
write_def $build_dir/clock.def

estimate_parasitics -placement
report_clock_latency -include_internal_latency > [report_file clock_latency.rpt]
report_clock_skew > [report_file clock_skew.rpt]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
report_failing_paths -max_count 50 -file [report_file clock_failing.json]

# the macros' clock against their read registers
set lead_least [expr {[info exists macro_clock_lead_least] ? $macro_clock_lead_least : -1e9}]
set late_macros [report_macro_clocks $lead_least [report_file clock_macros.rpt]]
puts [exec cat [report_file clock_macros_first.rpt]]
puts [exec cat [report_file clock_macros.rpt]]
if {[llength $late_macros]} {
  error "clock: [join $late_macros {, }] clocked less than $lead_least ns ahead of the read registers"
}
