# every register flop has a scan twin with the same pins plus SCD and SCE
set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# The kit's scan_replace crashes once the grid exists, so the flops are rebuilt here, one by one.
proc swap_scan_flops {} {
  global scan_twin
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]

  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
  }
  puts "scan: [llength $flops] flops swapped for scan flops"
}

proc scan_flops {} {
  global scan_twin
  set masters [dict values $scan_twin]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through bands of four rows, alternating direction
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# A flop is taken as a synchronizer's first stage when its D comes from a port, a tie cell or
# another clock's register.
proc first_stage {inst domain_of} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  set name [$inst getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      return 1
    }
    set driver_name [$driver getName]
    if {[dict exists $domain_of $driver_name] && [dict get $domain_of $driver_name] ne [dict get $domain_of $name]} {
      return 1
    }
  }
  return 0
}

# A synchronizer's first stage: D comes, through buffers and inverters, from another clock's register.
proc crossing_stage {inst domain_of} {
  set net [[$inst findITerm D] getNet]
  set name [$inst getName]
  for {set level 0} {$level < 6 && $net ne "NULL"} {incr level} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set driver_name [$driver getName]
      if {[dict exists $domain_of $driver_name]} {
        return [expr {[dict get $domain_of $driver_name] ne [dict get $domain_of $name]}]
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# the flop whose D is a first stage's Q: the synchronizer's second stage
proc second_stage {inst members} {
  foreach iterm [[output_net $inst] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $members $load] >= 0} {
      return $load
    }
  }
  return ""
}

# the scan outputs are tied low in the netlist: drop the tie and any buffers that then drive nothing
proc drive_scan_out {port_name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
  }
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
      break
    }
    set input [expr {[string match sg13g2_buf_* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $input
  }
  $port connect $net
}

# chains by clock domain and place: domains is a list of clock, chain count; chains take the
# scan ports from first_chain on
proc stitch_scan_chains {domains first_chain} {
  set band [expr {4 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set domain_of {}
  foreach {clock count} $domains {
    foreach cell [all_registers -rise_clock $clock -cells] {
      dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
    foreach cell [all_registers -fall_clock $clock -cells] {
      dict set domain_of [[sta::sta_to_db_inst $cell] getName] "$clock falling"
    }
  }

  set unclocked 0
  set members {}
  foreach inst [scan_flops] {
    set name [$inst getName]
    if {![dict exists $domain_of $name]} {
      incr unclocked
      continue
    }
    dict lappend members [dict get $domain_of $name] $inst
  }
  if {$unclocked > 0} {
    error "scan: $unclocked scan flops have no clock of the chains"
  }

  set chain $first_chain
  foreach {clock count} $domains {
    set rising [expr {[dict exists $members $clock] ? [dict get $members $clock] : {}}]
    set falling [expr {[dict exists $members "$clock falling"] ? [dict get $members "$clock falling"] : {}}]

    # upright strips of equal count; falling-edge flops close the last chain, so no lockup is needed
    set orders {}
    set by_x {}
    foreach inst $rising {
      lappend by_x [list [lindex [inst_centre $inst] 0] $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set total [llength $by_x]
    for {set k 0} {$k < $count} {incr k} {
      set first [expr {$k * $total / $count}]
      set last [expr {($k + 1) * $total / $count - 1}]
      set strip {}
      foreach item [lrange $by_x $first $last] {
        lappend strip [lindex $item 1]
      }
      set order [serpentine $strip $band]
      if {$k == $count - 1} {
        set order [concat $order [serpentine $falling $band]]
      }
      lappend orders $order
    }

    # A synchronizer's first stage may feed its second stage alone, so the second follows it in the
    # chain, taken from whichever chain of the clock it was in.
    set all [concat {*}$orders]
    foreach first $all {
      if {![crossing_stage $first $domain_of]} {
        continue
      }
      set second [second_stage $first $all]
      if {$second eq ""} {
        continue
      }
      set moved {}
      foreach order $orders {
        set at [lsearch -exact $order $second]
        if {$at >= 0} {
          set order [lreplace $order $at $at]
        }
        set at [lsearch -exact $order $first]
        if {$at >= 0} {
          set order [linsert $order [expr {$at + 1}] $second]
        }
        lappend moved $order
      }
      set orders $moved
    }

    foreach order $orders {
      # no chain ends on a synchronizer's first stage
      set end [expr {[llength $order] - 1}]
      while {$end > 0 && [first_stage [lindex $order $end] $domain_of]} {
        incr end -1
      }
      if {$end < [llength $order] - 1} {
        set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
      }

      set previous [port_net "scan_in\[$chain\]"]
      foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
      }
      drive_scan_out "scan_out\[$chain\]" $previous
      puts "scan: chain $chain on $clock, [llength $order] flops"
      incr chain
    }
  }
}
