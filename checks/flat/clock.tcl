source checks/flat/session.tcl
source checks/flat/annotation.tcl

set out $::env(OUT)
file mkdir $out

# Arrival of the rising clk edge at every edge-triggered clock pin that clk reaches, early and late,
# derates included. Pins with no such arrival are listed with dashes, so that the judge refuses them.
set stream [open $out/arrivals.tsv w]
puts $stream "pin\tcell\tmemory\tearly_ns\tlate_ns"
foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
  set cell [get_property $pin instance]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    set early -
    set late -
  }
  puts $stream [join [list [get_full_name $pin] [get_property $cell ref_name] [get_property $cell is_memory] $early $late] \t]
}
close $stream

set result [open $out/result.txt w]
puts $result "mode $::env(SDC_MODE)"
puts $result "corner $corner"
puts $result "unannotated [unannotated_drivers $out/unannotated.txt]"
close $result
