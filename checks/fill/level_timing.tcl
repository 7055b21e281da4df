source flow/common/setup.tcl

# one level, one mode and one corner, with the routed parasitics of RC (final, or fill with the fill's)
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set spef $build_dir/$::env(RC)_$corner.spef
if {![file exists $spef]} {
  error "fill timing: $spef is missing"
}
read_spef $spef

set out $::env(OUT)
file mkdir $out
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $out/hold.rpt
set result [open $out/result.txt w]
puts $result "level $level"
puts $result "mode $::env(SDC_MODE)"
puts $result "corner $corner"
puts $result "rc $::env(RC)"
puts $result "setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]"
puts $result "hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]"
close $result
