# Results of the project's own layout checks. A miss under a key that signoff/pending lists is printed
# as open and does not fail the check.
set failures 0
set opens 0
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s} $line -> key] && ![string match #* $key]} {
      dict set pending $key 1
    }
  }
  close $file
}

proc check {ok text {key ""}} {
  global failures opens pending
  if {$ok} {
    puts "pass: $text"
  } elseif {$key ne "" && [dict exists $pending $key]} {
    puts "open: $text (signoff/pending $key)"
    incr opens
  } else {
    puts "FAIL: $text"
    incr failures
  }
}
