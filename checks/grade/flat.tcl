source checks/flat/session.tcl
source checks/flat/annotation.tcl
source checks/grade/paths.tcl

# both levels linked flat, one mode and one corner, at the grade's period (CLK_GRADE)
set out $::env(OUT)
file mkdir $out
report_checks -path_delay max -group_path_count 5 -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/hold.rpt
write_paths $out/paths.txt $::env(PATH_LIMIT)
