source checks/flat/session.tcl
source checks/flat/annotation.tcl

set out $::env(OUT)
file mkdir $out

# worst paths, for a miss
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $out/hold.rpt

set result [open $out/result.txt w]
puts $result "mode $::env(SDC_MODE)"
puts $result "corner $corner"
puts $result "setup_wns [worst_slack -max]"
puts $result "setup_tns [total_negative_slack -max]"
puts $result "hold_wns [worst_slack -min]"
puts $result "hold_tns [total_negative_slack -min]"
puts $result "unannotated [unannotated_drivers $out/unannotated.txt]"
close $result
