source flow/common/setup.tcl
source checks/grade/paths.tcl

# one level of a routed layout, one mode and one corner, at the grade's period (CLK_GRADE)
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set spef $::env(SPEF)
if {![file exists $spef]} {
  error "grade timing: $spef is missing"
}
read_spef $spef

set out $::env(OUT)
file mkdir $out
report_checks -path_delay max -group_path_count 5 -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/hold.rpt
write_paths $out/paths.txt $::env(PATH_LIMIT)
