# the worst path to each endpoint within $limit ns of failing, one line each, for classes.py
proc write_paths {file limit} {
  set out [open $file w]
  puts $out "setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]"
  puts $out "hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]"
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max $limit]
    foreach end $ends {
      set start_pin [get_property $end startpoint]
      set end_pin [get_property $end endpoint]
      puts $out [list path $delay [format %.4f [get_property $end slack]] \
        [get_full_name $start_pin] [pin_cell $start_pin] [get_full_name $end_pin] [pin_cell $end_pin]]
    }
  }
  close $out
}

# the library cell of a pin's instance, or "port"
proc pin_cell {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}
