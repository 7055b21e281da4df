# power of one window of the sustained run on the flat final netlists, at the typical corner
set window $::env(WINDOW)
set report_file $::env(REPORT)
source [file join [file dirname [file normalize [info script]]] read_flat.tcl]

report_power -digits 6 > $report_file.full
report_activity_annotation > $report_file.annotation

# groups of the power report, in watts
set text [read [set channel [open $report_file.full]]]
close $channel
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    error "power: no $group line in the power report"
  }
  dict set groups $group $total
}
set total [dict get $groups Total]
set macros [dict get $groups Macro]
set pads [dict get $groups Pad]
set cells [expr {$total - $macros - $pads}]

# each level's share: the top's own cells and macros, and each partition
set levels [dict create top 0.0]
foreach partition $partitions {
  dict set levels [get_full_name $partition] 0.0
}
foreach inst [sta::network_leaf_instances] {
  set level [lindex [split [get_full_name $inst] /] 0]
  if {![dict exists $levels $level]} {
    set level top
  }
  dict set levels $level [expr {[dict get $levels $level] + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
set level_sum [tcl::mathop::+ {*}[dict values $levels]]
if {abs($level_sum - $total) > 1e-3 * $total} {
  error "power: the levels add to $level_sum W against the total of $total W"
}

set channel [open $report_file w]
puts $channel "window $window"
puts $channel "activity $::env(SAIF)"
puts $channel "parasitics $parasitics"
puts $channel [format "cells_mw %.4f" [expr {1e3 * $cells}]]
puts $channel [format "macros_mw %.4f" [expr {1e3 * $macros}]]
puts $channel [format "pads_mw %.4f" [expr {1e3 * $pads}]]
puts $channel [format "total_mw %.4f" [expr {1e3 * $total}]]
dict for {level power} $levels {
  puts $channel [format "level_mw_%s %.4f" $level [expr {1e3 * $power}]]
}
close $channel
