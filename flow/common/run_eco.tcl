source flow/common/setup.tcl
source flow/common/parasitics.tcl

read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_max_transition $repair_max_slew [current_design]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

read_routed_parasitics route
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]

# nets that the router left with a violation lose their wires too, for a new route
set drc_nets {}
set report [open [report_file route_drc.rpt]]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  lappend drc_nets $name
}
close $report
set drc_nets [lsort -unique $drc_nets]
puts "eco: [llength $drc_nets] nets with router violations: $drc_nets"

# Repair where setup or hold comes within its margin, or the router left a violation. Every net whose pins
# change, or whose cells move, loses its wires and is routed again; all other wires stay.
puts [format "eco: routed setup %.3f ns (margin %.3f), hold %.3f ns (margin %.3f)" [expr {$setup_slack * 1e9}] \
  $eco_setup_margin [expr {$hold_slack * 1e9}] $eco_hold_margin]
if {$setup_slack < $eco_setup_margin * 1e-9 || $hold_slack < $eco_hold_margin * 1e-9 || [llength $drc_nets] > 0} {
  set block [ord::get_db_block]
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
  }
  set before {}
  foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }

  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -hold -hold_margin $eco_hold_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  detailed_placement

  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    set moved [expr {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net] || $name in $drc_nets}]
    if {!$moved} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne [$inst getLocation]} {
          set moved 1
          break
        }
      }
    }
    if {$moved && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
  puts "eco: wires of $changed nets removed for routing again"
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc [report_file eco_drc.rpt] -bottom_routing_layer Metal1 \
    -top_routing_layer $top_layer -verbose 1
  check_antennas -report_file [report_file eco_antenna.rpt]
} else {
  puts "eco: routed setup and hold keep their margins at every corner and the router left no violation, nothing to repair"
}

write_db $build_dir/eco.odb
