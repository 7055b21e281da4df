# Drivers that switch and have loads but no parasitics; a wrong -path or a short SPEF shows here.
# Tie cells and their buffers are constant, so they have no arrival and are left out.
proc unannotated_drivers {file} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      lappend missing "$name (not found)"
      continue
    }
    if {[get_property $pin arrival_max] eq "-INF"} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_property $pin net] -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    lappend missing $name
  }
  set stream [open $file w]
  puts $stream [join $missing \n]
  close $stream
  return [llength $missing]
}
