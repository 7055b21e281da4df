# the top's own power in one window, by unit and by clock-tree stage, on the flat final netlists
set window $::env(WINDOW)
set report_file $::env(REPORT)
set units $::env(UNITS)
set clock_split_units $::env(CLOCK_SPLIT_UNITS)
set min_annotated_pct $::env(MIN_ANNOTATED_PCT)
source [file join [file dirname [file normalize [info script]]] read_flat.tcl]
set scene [sta::cmd_scene]

# Cells that the layout adds keep the names that its steps give them. Synthesis flattens the top and
# names its registers, clock gates and memories by their instance path, and its other cells _N_. Logic
# that the layout's repair maps anew (remapN) is classed as synthesis's.
set layout_rows {
  {clock tree} {^clkbuf_ ^clkload}
  {hold buffers} {^hold[0-9]+$}
  {repair buffers} {^rebuffer[0-9]+$ ^fanout[0-9]+$ ^load_slew[0-9]+$ ^max_cap[0-9]+$ ^max_length[0-9]+$
                    ^wire[0-9]+$ ^split[0-9]+$}
  {port buffers} {^input[0-9]+$ ^output[0-9]+$}
  {spare cells} {^spare_}
}
set synthesis_logic {^_[0-9]+_$ ^remap[0-9]+$}

proc fail {message} {
  error "power split: $message"
}

proc name_row {name} {
  global layout_rows
  foreach {row patterns} $layout_rows {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        return $row
      }
    }
  }
  return ""
}

# connections of the top's own cells, the partition instances and the ports
foreach register [all_registers -cells] {
  set is_register([get_full_name $register]) 1
}
set cells {}
set connected_pins 0
set annotated_pins 0
foreach instance [get_cells *] {
  set name [get_full_name $instance]
  if {[get_property $instance is_hierarchical]} {
    foreach pin [get_pins -of_objects $instance] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      set net [get_full_name $net]
      if {[get_property $pin direction] eq "output"} {
        set net_driver($net) [list partition $name]
      } else {
        lappend net_loads($net) [list partition $name [get_full_name $pin]]
      }
    }
    continue
  }
  lappend cells $name
  set cell_ref($name) [get_property $instance ref_name]
  set cell_inputs($name) {}
  set cell_outputs($name) {}
  set input_pins 0
  set output_pins 0
  foreach pin [get_pins -of_objects $instance] {
    set direction [get_property $pin direction]
    if {$direction eq "internal"} {
      continue
    }
    if {$direction eq "output"} {
      incr output_pins
    } elseif {$direction eq "input"} {
      incr input_pins
    } else {
      fail "pin [get_full_name $pin] is $direction"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set net [get_full_name $net]
    incr connected_pins
    if {[lindex [get_property $pin activity] 2] in {saif clock}} {
      incr annotated_pins
    }
    if {$direction eq "output"} {
      lappend cell_outputs($name) $net
      set net_driver($net) [list cell $name]
      set output_net([get_full_name $pin]) $net
    } else {
      lappend cell_inputs($name) $net
      lappend net_loads($net) [list cell $name [get_full_name $pin]]
    }
  }
  if {[get_property $instance is_memory]} {
    set kind($name) memory
  } elseif {[get_property $instance is_clock_gate]} {
    set kind($name) gate
  } elseif {[info exists is_register($name)]} {
    set kind($name) register
  } elseif {$input_pins == 0 && $output_pins == 0} {
    set kind($name) fill
  } elseif {$output_pins == 0} {
    set kind($name) diode
  } elseif {$input_pins == 0} {
    set kind($name) tie
  } elseif {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
    set kind($name) buffer
  } else {
    set kind($name) logic
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set net_driver($name) [list port $name]
  } else {
    set is_output_net($name) 1
  }
}
if {$connected_pins == 0} {
  fail "the top has no connected cell pins"
}
set annotated_pct [expr {100.0 * $annotated_pins / $connected_pins}]
if {$annotated_pct < $min_annotated_pct} {
  fail [format "%.2f%% of the top's pins take their activity from the SAIF or a clock, below %s%%" \
    $annotated_pct $min_annotated_pct]
}

# a net of the top with loads whose driving cell has no parasitics
set unannotated_nets 0
if {$parasitics ne "none"} {
  report_parasitic_annotation -report_unannotated > $report_file.parasitics
  set channel [open $report_file.parasitics]
  foreach line [split [read $channel] \n] {
    set pin [string trim $line]
    if {[info exists output_net($pin)] && [info exists net_loads($output_net($pin))]} {
      incr unannotated_nets
    }
  }
  close $channel
  if {$unannotated_nets} {
    fail "$unannotated_nets nets of the top with loads have no parasitics ($report_file.parasitics)"
  }
}

# clock network: from each clock's port through buffers, inverters and clock gates to the sinks
set stage_gates {}
set trunk_ports {}
set stage_partitions {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    if {[get_ports -quiet $port] eq ""} {
      fail "clock [get_property $clock name] has the source $port, which is no port"
    }
    lappend trunk_ports $port
    set queue [list [list $port $port trunk]]
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net port stage
      if {[info exists clock_net($net)]} {
        fail "clock net $net is reached twice"
      }
      set clock_net($net) [list $port $stage]
      if {[info exists is_output_net($net)]} {
        fail "clock net $net leaves the top at a port"
      }
      if {![info exists net_loads($net)]} {
        continue
      }
      foreach load $net_loads($net) {
        lassign $load type name pin
        if {$type eq "partition"} {
          dict lappend stage_partitions $stage $pin
          continue
        }
        switch $kind($name) {
          buffer {
            if {[info exists cell_stage($name)]} {
              fail "clock buffer $name is reached twice"
            }
            set cell_stage($name) $stage
            set cell_port($name) $port
            lappend tree_buffers $name
            foreach output $cell_outputs($name) {
              lappend queue [list $output $port $stage]
            }
          }
          gate {
            if {[info exists cell_stage($name)]} {
              fail "clock net $net reaches the clock gate $name at a second pin, $pin"
            }
            set cell_stage($name) $name
            set cell_port($name) $port
            set gate_parent($name) $stage
            lappend stage_gates $name
            foreach output $cell_outputs($name) {
              lappend queue [list $output $port $name]
            }
          }
          register -
          memory {
            if {$kind($name) eq "register" && ![get_property [get_pins $pin] is_register_clock]} {
              fail "clock net $net reaches $pin, which is no clock pin"
            }
            if {[info exists cell_stage($name)] && $cell_stage($name) ne $stage} {
              fail "the clock pins of $name lie in two stages"
            }
            if {![info exists cell_stage($name)]} {
              lappend sinks $name
            }
            set cell_stage($name) $stage
            set cell_port($name) $port
            lappend sink_pins($name) $pin
          }
          diode {
            set cell_stage($name) $stage
            set cell_port($name) $port
          }
          default {
            fail "clock net $net reaches $pin of $name ($cell_ref($name)), which the split does not follow"
          }
        }
      }
    }
  }
}
if {![info exists sinks]} {
  fail "no clock reaches a flip-flop or memory"
}

# trunk buffers with no gate below them serve ungated sinks alone
foreach name [lreverse $tree_buffers] {
  set above_gate($name) 0
  foreach net $cell_outputs($name) {
    if {![info exists net_loads($net)]} {
      continue
    }
    foreach load $net_loads($net) {
      lassign $load type other
      if {$type eq "partition" || $kind($other) eq "gate" || ($kind($other) eq "buffer" && $above_gate($other))} {
        set above_gate($name) 1
      }
    }
  }
}

# The unit of a register, gate or memory is the first part of its name. A unit split by clock has
# one row for each clock port.
proc named_unit {name} {
  global units clock_split_units cell_port
  if {![regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return ""
  }
  if {$unit ni $units} {
    fail "$name belongs to $unit, which is not among the units"
  }
  if {$unit in $clock_split_units} {
    if {![info exists cell_port($name)]} {
      fail "no clock reaches $name, so its half of $unit is not known"
    }
    return "$unit ($cell_port($name))"
  }
  return $unit
}

set unit_keys {}
foreach unit $units {
  if {$unit in $clock_split_units} {
    foreach port $trunk_ports {
      lappend unit_keys "$unit ($port)"
    }
  } else {
    lappend unit_keys $unit
  }
}
set bit 1
foreach key $unit_keys {
  set unit_bit($key) $bit
  set bit [expr {$bit << 1}]
}

# rows of the cells that are not synthesis's logic
foreach name $cells {
  set row ""
  if {[info exists cell_stage($name)] && $kind($name) eq "buffer"} {
    set row "clock tree"
  }
  if {$row eq ""} {
    set row [name_row $name]
  }
  if {$row eq "" && $kind($name) eq "diode"} {
    set row "antenna diodes"
  }
  if {$row eq "" && $kind($name) eq "fill"} {
    set row "fill and decap"
  }
  if {$row eq "" && $kind($name) eq "tie"} {
    set row "tie cells"
  }
  if {$row eq ""} {
    set row [named_unit $name]
  }
  if {$row ne ""} {
    set cell_row($name) $row
    if {$kind($name) in {register gate memory} && [info exists unit_bit($row)]} {
      set anchor_bit($name) $unit_bit($row)
    }
  }
}

# Synthesis's other cells go with the registers that they feed, else with those that feed them.
set logic {}
foreach name $cells {
  if {$kind($name) in {logic buffer tie}} {
    lappend logic $name
    set is_logic($name) 1
    set fanin($name) 0
  }
}
foreach name $logic {
  foreach net $cell_inputs($name) {
    if {[info exists net_driver($net)] && [info exists is_logic([lindex $net_driver($net) 1])]} {
      incr fanin($name)
    }
  }
}
set order {}
foreach name $logic {
  if {$fanin($name) == 0} {
    lappend order $name
  }
}
for {set index 0} {$index < [llength $order]} {incr index} {
  foreach net $cell_outputs([lindex $order $index]) {
    if {![info exists net_loads($net)]} {
      continue
    }
    foreach load $net_loads($net) {
      set other [lindex $load 1]
      if {[info exists is_logic($other)] && [incr fanin($other) -1] == 0} {
        lappend order $other
      }
    }
  }
}
if {[llength $order] != [llength $logic]} {
  fail "[expr {[llength $logic] - [llength $order]}] cells lie on combinational loops"
}
foreach name [lreverse $order] {
  set ends 0
  foreach net $cell_outputs($name) {
    if {![info exists net_loads($net)]} {
      continue
    }
    foreach load $net_loads($net) {
      set other [lindex $load 1]
      if {[info exists is_logic($other)]} {
        set ends [expr {$ends | $cone_ends($other)}]
      } elseif {[info exists anchor_bit($other)]} {
        set ends [expr {$ends | $anchor_bit($other)}]
      }
    }
  }
  set cone_ends($name) $ends
}
foreach name $order {
  set starts 0
  foreach net $cell_inputs($name) {
    if {![info exists net_driver($net)]} {
      continue
    }
    set other [lindex $net_driver($net) 1]
    if {[info exists is_logic($other)]} {
      set starts [expr {$starts | $cone_starts($other)}]
    } elseif {[info exists anchor_bit($other)]} {
      set starts [expr {$starts | $anchor_bit($other)}]
    }
  }
  set cone_starts($name) $starts
}

proc single_key {bits} {
  global unit_keys unit_bit
  if {$bits == 0 || ($bits & ($bits - 1)) != 0} {
    return ""
  }
  foreach key $unit_keys {
    if {$unit_bit($key) == $bits} {
      return $key
    }
  }
}

proc key_names {bits} {
  global unit_keys unit_bit
  set names {}
  foreach key $unit_keys {
    if {$bits & $unit_bit($key)} {
      lappend names $key
    }
  }
  if {![llength $names]} {
    return "ports and partitions"
  }
  return [join $names " + "]
}

set rule_counts [dict create feeds 0 inside 0 fed_by 0 shared 0]
foreach name $cells {
  if {[info exists cell_row($name)]} {
    continue
  }
  set synthesis 0
  foreach pattern $synthesis_logic {
    if {[regexp $pattern $name]} {
      set synthesis 1
    }
  }
  if {!$synthesis || ![info exists is_logic($name)]} {
    fail "$name ($cell_ref($name), $kind($name)) matches no rule, so its power has no row"
  }
  set ends $cone_ends($name)
  set starts $cone_starts($name)
  if {[set key [single_key $ends]] ne ""} {
    dict incr rule_counts feeds
  } elseif {[set key [single_key [expr {$ends & $starts}]]] ne ""} {
    dict incr rule_counts inside
  } elseif {[set key [single_key $starts]] ne ""} {
    dict incr rule_counts fed_by
  } elseif {$ends == 0 && $starts == 0} {
    fail "$name ($cell_ref($name)) neither feeds nor is fed by a register of a unit"
  } else {
    dict incr rule_counts shared
    set key "logic shared by units"
    set shared_between($name) "[key_names $ends] from [key_names $starts]"
  }
  set cell_row($name) $key
}

# power of every leaf instance: the top's total is that of the leaf instances outside the partitions,
# and with the partitions' it makes the design's total
set design_total [lindex [sta::design_power $scene] 3]
set partition_total 0.0
set top_total 0.0
set top_instances 0
foreach partition $partitions {
  set is_partition([get_full_name $partition]) 1
}
foreach instance [sta::network_leaf_instances] {
  set name [get_full_name $instance]
  set level [lindex [split $name /] 0]
  set values [sta::instance_power $instance $scene]
  if {[info exists cell_row($name)]} {
    incr top_instances
    set power($name) [lrange $values 0 2]
    set top_total [expr {$top_total + [lindex $values 3]}]
  } elseif {$level ne $name && [info exists is_partition($level)]} {
    set partition_total [expr {$partition_total + [lindex $values 3]}]
  } else {
    fail "leaf instance $name is neither a classed cell of the top nor inside a partition"
  }
}
if {$top_instances != [llength $cells]} {
  fail "$top_instances leaf instances in the top against [llength $cells] classed cells"
}
set design_difference [expr {$top_total + $partition_total - $design_total}]
if {abs($design_difference) > 1e-3 * $design_total} {
  fail "the top and the partitions add to [expr {$top_total + $partition_total}] W, the design to $design_total W"
}

# The clock pins' share of a sink is what its internal power grows by when they see twice the
# transitions, with every other pin as it is. Pins below a gate take their activity from the SAIF
# and get twice that; pins that take the clock's own activity get it from clocks of half the period.
set doubled_pins {}
foreach name $sinks {
  foreach pin $sink_pins($name) {
    lassign [get_property [get_pins $pin] activity] density duty origin
    set sink_density($pin) $density
    if {$origin ne "clock" && $density > 0} {
      lappend doubled_pins $pin $density $duty
    }
  }
}
if {[llength $doubled_pins]} {
  lassign $doubled_pins pin density duty
  set_power_activity -pins [get_pins $pin] -density 1.0 -duty $duty
  set density_scale [lindex [get_property [get_pins $pin] activity] 0]
  if {!($density_scale > 0)} {
    fail "a density set on $pin reads back as $density_scale"
  }
  foreach {pin density duty} $doubled_pins {
    set_power_activity -pins [get_pins $pin] -density [expr {2.0 * $density / $density_scale}] -duty $duty
  }
}
foreach clock [all_clocks] {
  create_clock -name [get_property $clock name] -period [expr {[get_property $clock period] / 2.0}] \
    [get_property $clock sources]
}
set_propagated_clock [all_clocks]
foreach name $sinks {
  foreach pin $sink_pins($name) {
    set doubled [lindex [get_property [get_pins $pin] activity] 0]
    if {abs($doubled - 2.0 * $sink_density($pin)) > 1e-4 * $doubled} {
      fail "the clock pin $pin went from $sink_density($pin) to $doubled transitions a second, not twice as many"
    }
  }
  lassign [sta::instance_power [get_cells $name] $scene] internal switching leakage
  lassign $power($name) base_internal base_switching base_leakage
  if {abs($switching - $base_switching) > 1e-4 * abs($base_switching) + 1e-15
      || abs($leakage - $base_leakage) > 1e-4 * abs($base_leakage) + 1e-15} {
    fail "doubling the clock of $name changed more than its internal power"
  }
  set clock_pin($name) [expr {$internal - $base_internal}]
  if {$clock_pin($name) < -1e-3 * abs($base_internal) - 1e-15} {
    fail "the clock pins of $name draw less at twice the transitions"
  }
}

# sums in watts: internal, switching, leakage, clock pins
proc add {array_name key values} {
  upvar 1 $array_name sums
  if {![info exists sums($key)]} {
    set sums($key) [lrepeat [llength $values] 0.0]
  }
  set result {}
  foreach sum $sums($key) value $values {
    lappend result [expr {$sum + $value}]
  }
  set sums($key) $result
}

foreach counts {unit_cells unit_registers unit_ungated stage_tree_cells trunk_leaf_cells stage_registers
                stage_memories ungated_units} {
  set $counts {}
}
foreach name $cells {
  set row $cell_row($name)
  set pin_power [expr {[info exists clock_pin($name)] ? $clock_pin($name) : 0.0}]
  add unit_power $row [concat $power($name) [list $pin_power]]
  dict incr unit_cells $row
  if {$kind($name) eq "register"} {
    dict incr unit_registers $row
    if {[info exists cell_stage($name)] && $cell_stage($name) eq "trunk"} {
      dict incr unit_ungated $row
    }
  }
  if {[info exists shared_between($name)]} {
    add shared_power $shared_between($name) [list [tcl::mathop::+ {*}$power($name)]]
  }

  # stage of the cell's clock share, and what it leaves outside the clock tree
  if {[info exists clock_pin($name)]} {
    set stage $cell_stage($name)
    set key [expr {$stage eq "trunk" ? "ungated $cell_port($name)" : $stage}]
    add stage_pins $key [list $pin_power]
    if {$kind($name) eq "register"} {
      dict incr stage_registers $key
    } else {
      dict incr stage_memories $key
    }
    if {$stage eq "trunk"} {
      dict incr ungated_units [named_unit $name]
      add ungated_power [named_unit $name] [list $pin_power]
    }
    lassign $power($name) internal switching leakage
    add outside_power all [list [expr {$internal - $pin_power}] $switching $leakage]
  } elseif {[info exists cell_stage($name)]} {
    set stage $cell_stage($name)
    set key [expr {$stage eq "trunk" ? "trunk $cell_port($name)" : $stage}]
    if {$kind($name) eq "gate"} {
      add stage_gate_cell $key $power($name)
    } else {
      add stage_tree $key $power($name)
      if {$kind($name) eq "buffer"} {
        dict incr stage_tree_cells $key
      }
      if {$stage eq "trunk" && $kind($name) eq "buffer" && !$above_gate($name)} {
        add trunk_leaves $key $power($name)
        dict incr trunk_leaf_cells $key
      }
    }
  } else {
    add outside_power all $power($name)
  }
}

# a table line, with empty fields at its end
proc line {format args} {
  set fields [regexp -all {%} $format]
  return [string trimright [format $format {*}$args {*}[lrepeat [expr {$fields - [llength $args]}] ""]]]
}

proc count_of {counts key} {
  if {[dict exists $counts $key]} {
    return [dict get $counts $key]
  }
  return 0
}

proc total_of {values} {
  return [tcl::mathop::+ {*}[lrange $values 0 2]]
}

proc mw {watts} {
  return [format "%.4f" [expr {abs($watts) < 5e-8 ? 0.0 : 1e3 * $watts}]]
}

proc difference_mw {watts} {
  set text [format "%.6f" [expr {1e3 * $watts}]]
  if {$text == 0} {
    return "0.000000"
  }
  return $text
}

proc value_of {array_name key {index ""}} {
  upvar 1 $array_name sums
  if {![info exists sums($key)]} {
    return 0.0
  }
  if {$index eq ""} {
    return [total_of $sums($key)]
  }
  return [lindex $sums($key) $index]
}

# gates above gates: a gate's subtree holds its own stage and every gate below it
proc gate_depth {gate} {
  global gate_parent
  set depth 0
  while {$gate_parent($gate) ne "trunk"} {
    set gate $gate_parent($gate)
    incr depth
  }
  return $depth
}

proc gate_power {gate} {
  global stage_gate_cell stage_tree stage_pins
  return [expr {[value_of stage_gate_cell $gate] + [value_of stage_tree $gate] + [value_of stage_pins $gate 0]}]
}

proc subtree_power {gate} {
  global stage_gates gate_parent
  set total [gate_power $gate]
  foreach other $stage_gates {
    if {$gate_parent($other) eq $gate} {
      set total [expr {$total + [subtree_power $other]}]
    }
  }
  return $total
}

proc gate_order {parent} {
  global stage_gates gate_parent
  set result {}
  foreach gate [lsort $stage_gates] {
    if {$gate_parent($gate) eq $parent} {
      lappend result $gate {*}[gate_order $gate]
    }
  }
  return $result
}

set unit_sum 0.0
foreach row [array names unit_power] {
  set unit_sum [expr {$unit_sum + [value_of unit_power $row]}]
}
set stage_sum [value_of outside_power all]
foreach key [array names stage_tree] {
  set stage_sum [expr {$stage_sum + [value_of stage_tree $key]}]
}
foreach key [array names stage_gate_cell] {
  set stage_sum [expr {$stage_sum + [value_of stage_gate_cell $key]}]
}
foreach key [array names stage_pins] {
  set stage_sum [expr {$stage_sum + [value_of stage_pins $key 0]}]
}
set tolerance [expr {1e-6 * abs($top_total) + 1e-12}]
set unit_difference [expr {$unit_sum - $top_total}]
set stage_difference [expr {$stage_sum - $top_total}]

# report
set channel [open $report_file.new w]
puts $channel "generated by checks/power/split.tcl"
puts $channel "window $window"
puts $channel "activity $::env(SAIF)"
puts $channel "parasitics $parasitics"
puts $channel [format "annotated_pins_pct %.2f" $annotated_pct]
puts $channel "top_mw [mw $top_total]"
puts $channel "partitions_mw [mw $partition_total]"
puts $channel "design_difference_mw [difference_mw $design_difference]"
puts $channel "unit_sum_mw [mw $unit_sum]"
puts $channel "unit_difference_mw [difference_mw $unit_difference]"
puts $channel "stage_sum_mw [mw $stage_sum]"
puts $channel "stage_difference_mw [difference_mw $stage_difference]"
puts $channel ""
set names [lmap partition $partitions {get_full_name $partition}]
puts $channel "The top is everything outside the partition instances ([join $names ", "]),"
puts $channel "at the typical corner, from the timer's power of each cell: internal power of its pins,"
puts $channel "switching power of the nets that it drives (wire and pin capacitance, so a clock net counts at its"
puts $channel "driver), and leakage. The top's total is that of its own cells. With the cells inside the partitions"
puts $channel "it makes the design's total, which the timer sums by itself (design_difference)."
puts $channel ""

puts $channel "By unit (mW)"
puts $channel "Registers, clock gates and memories belong to the unit that their name starts with. Synthesis's"
puts $channel "other cells, and the logic that the layout maps anew, go with the registers that they feed where"
puts $channel "these lie in one unit, else with the one unit whose registers both feed them and are fed by them,"
puts $channel "else with the registers that feed them where these lie in one unit, else to the shared row. Buffers"
puts $channel "of the clock tree and the other cells that the layout adds have rows of their own. The clock-pin"
puts $channel "column is the part of internal power that the unit's registers and memories draw at their clock"
puts $channel "pins (see below). A unit split by clock has a row for each clock port that reaches its registers."
set format "%-28s %6s %5s %7s %9s %9s %9s %9s %9s %6s"
puts $channel [format $format row cells regs ungated internal switching leakage total clockpins share]
set rows {}
foreach key $unit_keys {
  if {[dict exists $unit_cells $key] || [regexp {^u_[A-Za-z0-9_]+$} $key]} {
    lappend rows $key
  }
}
lappend rows "logic shared by units" "clock tree" "hold buffers" "repair buffers" "port buffers" "spare cells" \
  "tie cells" "antenna diodes" "fill and decap"
foreach row [array names unit_power] {
  if {$row ni $rows} {
    fail "row $row has no place in the report"
  }
}
foreach row $rows {
  set values [expr {[info exists unit_power($row)] ? $unit_power($row) : {0.0 0.0 0.0 0.0}}]
  lassign $values internal switching leakage pins
  set total [total_of $values]
  puts $channel [format $format $row \
    [count_of $unit_cells $row] \
    [count_of $unit_registers $row] \
    [count_of $unit_ungated $row] \
    [mw $internal] [mw $switching] [mw $leakage] [mw $total] [mw $pins] \
    [format "%.1f%%" [expr {$top_total > 0 ? 100.0 * $total / $top_total : 0.0}]]]
}
puts $channel [line $format sum [llength $cells] "" "" "" "" "" [mw $unit_sum]]
puts $channel [line $format "top total" "" "" "" "" "" "" [mw $top_total]]
puts $channel [line $format difference "" "" "" "" "" "" [difference_mw $unit_difference]]
dict with rule_counts {
  puts $channel "logic cells classed by the registers that they feed $feeds, inside one unit $inside,\
    by the registers that feed them $fed_by, shared $shared"
}
if {[array size shared_power]} {
  puts $channel "shared logic, by the units that it feeds, from the units that feed it:"
  set pairs {}
  foreach {key values} [array get shared_power] {
    lappend pairs [list $key [lindex $values 0]]
  }
  foreach pair [lrange [lsort -real -decreasing -index 1 $pairs] 0 7] {
    puts $channel [format "  %9s  %s" [mw [lindex $pair 1]] [lindex $pair 0]]
  }
}
puts $channel ""

puts $channel "By clock-tree stage (mW)"
puts $channel "Trunk: buffers and inverters from each clock port that no clock gate is above, with the switching"
puts $channel "of the nets that they drive; of these, the ones with no gate below serve ungated sinks alone. A gate:"
puts $channel "the gate cell with its output net, the buffers and inverters below it down to the next gate, and the"
puts $channel "clock-pin internal power of the registers and memories that it clocks; its subtree adds the gates"
puts $channel "below it. Ungated sinks: the clock-pin internal power of registers and memories with no gate between"
puts $channel "them and a clock port. A sink's clock-pin power is what its internal power grows by when its clock"
puts $channel "pins see twice the transitions. Outside the clock tree: all other cells, and the sinks' other"
puts $channel "internal power, switching and leakage. The nets from the clock ports to the first buffers have no"
puts $channel "driving cell, so the timer does not count their switching."
set format "%-62s %7s %5s %9s %9s %9s %9s %9s"
puts $channel [line $format stage buffers sinks gate tree clockpins total subtree]
set clock_sum 0.0
foreach port $trunk_ports {
  set key "trunk $port"
  set total [value_of stage_tree $key]
  set clock_sum [expr {$clock_sum + $total}]
  puts $channel [line $format $key \
    [count_of $stage_tree_cells $key] "" "" [mw $total] "" [mw $total]]
  puts $channel [line $format "  of which with no gate below" \
    [count_of $trunk_leaf_cells $key] "" "" [mw [value_of trunk_leaves $key]]]
}
set gate_sum 0.0
foreach gate [gate_order trunk] {
  set gate_power [value_of stage_gate_cell $gate]
  set tree_power [value_of stage_tree $gate]
  set pin_power [value_of stage_pins $gate 0]
  set total [gate_power $gate]
  set gate_sum [expr {$gate_sum + $total}]
  set sinks_here [expr {[count_of $stage_registers $gate] + [count_of $stage_memories $gate]}]
  set label "[string repeat "  " [expr {[gate_depth $gate] + 1}]]$gate"
  if {[dict exists $stage_partitions $gate]} {
    append label " > [join [dict get $stage_partitions $gate] " "]"
  }
  puts $channel [line $format $label \
    [count_of $stage_tree_cells $gate] $sinks_here \
    [mw $gate_power] [mw $tree_power] [mw $pin_power] [mw $total] [mw [subtree_power $gate]]]
}
puts $channel [line $format "gates ([llength $stage_gates])" "" "" "" "" "" [mw $gate_sum]]
set clock_sum [expr {$clock_sum + $gate_sum}]
foreach port $trunk_ports {
  set key "ungated $port"
  set total [value_of stage_pins $key 0]
  set clock_sum [expr {$clock_sum + $total}]
  set registers [count_of $stage_registers $key]
  set memories [count_of $stage_memories $key]
  puts $channel [line $format "$key: $registers registers, $memories memories" "" [expr {$registers + $memories}] \
    "" "" [mw $total] [mw $total]]
}
puts $channel [line $format "clock tree" "" "" "" "" "" [mw $clock_sum]]
puts $channel [line $format "outside the clock tree" "" "" "" "" "" [mw [value_of outside_power all]]]
puts $channel [line $format sum "" "" "" "" "" [mw $stage_sum]]
puts $channel [line $format "top total" "" "" "" "" "" [mw $top_total]]
puts $channel [line $format difference "" "" "" "" "" [difference_mw $stage_difference]]
puts $channel ""
puts $channel "Ungated sinks by unit"
puts $channel [format "%-28s %6s %9s" unit sinks clockpins]
foreach key [lsort [dict keys $ungated_units]] {
  puts $channel [format "%-28s %6d %9s" $key [dict get $ungated_units $key] [mw [value_of ungated_power $key 0]]]
}
close $channel

if {abs($unit_difference) > $tolerance || abs($stage_difference) > $tolerance} {
  fail "the rows add to [mw $unit_sum] mW by unit and [mw $stage_sum] mW by stage, the top to [mw $top_total] mW"
}
file rename -force $report_file.new $report_file
