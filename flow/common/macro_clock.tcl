source flow/common/guides.tcl

# A kit SRAM's access takes most of the period at the slow corner, so the read registers beside its
# pins need the macro clocked well ahead of them. The tree builder balances a macro like any sink, which
# leaves that lead to chance. The macros are left out of the tree, and after it each is clocked through
# one buffer of its own, from the tree net above its read gate that gives the lead asked for.

# the clock pins of each kit macro that has a read gate in its wrapper, by macro
proc macro_clock_pins {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
      continue
    }
    set wrapper [regsub {\.u_macro$} [$inst getName] {}]
    if {[$block findInst $wrapper.u_read_gate.u_icg] eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        dict lappend found [$inst getName] $iterm
      }
    }
  }
  return $found
}

# before the tree: the macros' clock pins leave the clock net
proc detach_macro_clocks {} {
  set ::detached_macro_clocks [macro_clock_pins]
  set count 0
  dict for {macro iterms} $::detached_macro_clocks {
    foreach iterm $iterms {
      $iterm disconnect
      incr count
    }
  }
  puts "macro clock: $count clock pins of the macros left out of the tree"
}

# after the tree: a buffer beside each read gate, first on the gate's clock net, drives its macro's clock pins
proc attach_macro_clocks {buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set ::macro_clock_buffers {}
  dict for {macro iterms} $::detached_macro_clocks {
    set wrapper [regsub {\.u_macro$} $macro {}]
    set gate [$block findInst $wrapper.u_read_gate.u_icg]
    set gate_net [[$gate findITerm CLK] getNet]
    set name [string map {. _} $wrapper]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    foreach mterm [$master getMTerms] {
      switch [$mterm getSigType] {
        POWER - GROUND {}
        default {
          if {[$mterm getIoType] eq "INPUT"} {
            [$buffer findITerm [$mterm getName]] connect $gate_net
          } else {
            [$buffer findITerm [$mterm getName]] connect $net
          }
        }
      }
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
    # the buffer joins the gate's fence, so that the legalizer keeps it beside the gate
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] addInst $buffer
    }
    dict set ::macro_clock_buffers $macro [$buffer getName]
    puts "macro clock: $macro, [llength $iterms] clock pins on [$buffer getName]"
  }
}

# the tree's nets above a net, nearest first, through the tree's own buffers only
proc clock_nets_above {net buffers} {
  set nets {}
  while {1} {
    set input ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $buffers} {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            set input $pin
          }
        }
      }
    }
    if {$input eq ""} {
      return $nets
    }
    set net [$input getNet]
    lappend nets $net
  }
}

# the input and the output pin of a buffer
proc buffer_pins {inst} {
  set pins {}
  foreach direction {INPUT OUTPUT} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq $direction} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# A macro's buffer stays beside its gate. From a net higher in the tree it is fed by a head buffer
# beside that net's driver, which drives the long wire between them. Either buffer alone was worse.
# Left at the gate with the long wire on its input, it loaded the upper net and delayed every register
# of the partition by 0.42 ns from the clock port's net. Moved to the upper net, it slowed the macro's
# clock edge, and the access grew by more than the lead gained.
proc tap_macro_clock {buffer input net first_net head_master} {
  set block [ord::get_db_block]
  set name [string map {clkbuf_macro_ clkbuf_macro_head_} [$buffer getName]]
  set head [$block findInst $name]
  if {$net eq $first_net} {
    $input disconnect
    $input connect $first_net
    if {$head ne "NULL"} {
      set head_net [[lindex [buffer_pins $head] 1] getNet]
      odb::dbInst_destroy $head
      odb::dbNet_destroy $head_net
    }
    return
  }
  if {$head eq "NULL"} {
    set head [odb::dbInst_create $block [[ord::get_db] findMaster $head_master] $name]
    set head_net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
    $head_net setSigType CLOCK
    [lindex [buffer_pins $head] 1] connect $head_net
    $input disconnect
    $input connect $head_net
  }
  set head_input [lindex [buffer_pins $head] 0]
  if {[$head_input getNet] ne "NULL"} {
    $head_input disconnect
  }
  $head_input connect $net
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    lassign [$driver getLocation] x y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  $head setLocation $x $y
  $head setPlacementStatus PLACED
}

# Each macro's buffer is moved up the tree, one net at a time, and kept on the net whose lead comes
# nearest the target. A target of "balance" sizes the lead from the macro's own paths: the lead that
# gives its read and input paths equal slack at the first net. A target of "read MARGIN" asks only for
# the lead at which the read paths keep MARGIN ns, so a macro whose read already keeps it stays on its
# gate's net, and the nets above carry no extra load. The clock gates are never passed, so a macro
# stops with the unit above it.
proc lead_macro_clocks {target buffers head_master} {
  set block [ord::get_db_block]
  dict for {macro buffer_name} $::macro_clock_buffers {
    set inst [$block findInst $macro]
    set registers [macro_read_registers $inst]
    set buffer [$block findInst $buffer_name]
    set input [lindex [buffer_pins $buffer] 0]
    set first_net [$input getNet]
    set timing [macro_timing $inst $registers]
    if {![dict exists $timing lead] || "-" in [list [dict get $timing read] [dict get $timing input]]} {
      puts "macro clock: $macro has no read register, input slack or clock arrival, left on [$first_net getName]"
      continue
    }
    if {$target eq "balance"} {
      set goal [expr {[dict get $timing lead] + ([dict get $timing input] - [dict get $timing read]) / 2}]
    } elseif {[lindex $target 0] eq "read"} {
      set goal [expr {[dict get $timing lead] + max(0.0, [lindex $target 1] - [dict get $timing read])}]
    } else {
      set goal $target
    }

    set best_net $first_net
    set best_error 1e9
    foreach net [concat [list $first_net] [clock_nets_above $first_net $buffers]] {
      if {$net ne $first_net} {
        tap_macro_clock $buffer $input $net $first_net $head_master
        estimate_parasitics -placement
        set timing [macro_timing $inst $registers]
      }
      set lead [dict get $timing lead]
      puts [format "macro clock: %s from %s, lead %.3f, read %.3f, input %.3f, goal %.3f" $macro [$net getName] \
        $lead [dict get $timing read] [dict get $timing input] $goal]
      if {abs($lead - $goal) < $best_error} {
        set best_net $net
        set best_error [expr {abs($lead - $goal)}]
      }
      if {$lead >= $goal} {
        break
      }
    }
    tap_macro_clock $buffer $input $best_net $first_net $head_master
    estimate_parasitics -placement
    puts "macro clock: $macro on [$best_net getName]"
  }
}

# buffers, inverters and delay cells
proc buffer_master {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}]
}

# A read register is a register of the wrapper whose D comes from a pin of the macro through at most
# three gates. Buffers and inverters are passed without counting, because repair adds them to the read
# wires after placement (up to eight on one bit of the top's context macros).
proc macro_read_register {inst macro} {
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} {
    return 0
  }
  set seen {}
  set nets [list [$d getNet]]
  for {set gates 0} {$gates <= 3} {incr gates} {
    set inputs {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {$driver eq $macro} {
          return 1
        }
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          continue
        }
        set driver_inputs {}
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend driver_inputs [$input getNet]
          }
        }
        if {[buffer_master $master]} {
          lappend nets {*}$driver_inputs
        } else {
          lappend inputs {*}$driver_inputs
        }
      }
    }
    set nets $inputs
  }
  return 0
}

# the read registers of a macro
proc macro_read_registers {inst} {
  set registers {}
  foreach member [macro_group $inst] {
    if {[[$member getMaster] isSequential] && [macro_read_register $member $inst]} {
      lappend registers $member
    }
  }
  return $registers
}

# finite slacks of pins
proc pin_slacks {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  return $values
}

# A macro's clock arrival against its earliest read register at the slow corner (late arrivals of both,
# since the fast corner takes the min analysis), the setup slack of its read paths, of the read
# registers' next stage and of its inputs, and the hold slack of its inputs and read paths at either
# corner.
proc macro_timing {inst registers} {
  set timing {}
  set clock {}
  set data {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[string match *CLK [get_property $pin name]]} {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
        lappend clock $arrival
      }
    } else {
      lappend data $pin
    }
  }
  set register_arrival {}
  set read {}
  set read_hold {}
  set next {}
  foreach register $registers {
    set cell [get_cells [$register getName]]
    lappend register_arrival [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]
    lappend read {*}[pin_slacks [get_pins -of_objects $cell -filter "name == D"] slack_max]
    lappend read_hold {*}[pin_slacks [get_pins -of_objects $cell -filter "name == D"] slack_min]
    lappend next {*}[pin_slacks [get_pins -of_objects $cell -filter "name == Q"] slack_max]
  }
  set input [pin_slacks $data slack_max]
  set input_hold [pin_slacks $data slack_min]
  if {[llength $clock]} {
    dict set timing clock [tcl::mathfunc::max {*}$clock]
  }
  if {[llength $clock] && [llength $register_arrival]} {
    dict set timing lead [expr {[tcl::mathfunc::min {*}$register_arrival] - [dict get $timing clock]}]
  }
  foreach {key values} [list read $read next $next input $input input_hold $input_hold \
    read_hold $read_hold] {
    dict set timing $key [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "-"}]
  }
  return $timing
}

# One line a macro, with its lead, its read and input slacks and their hold. Returns the macros whose lead
# is below the least asked for or cannot be measured.
proc report_macro_clocks {lead_least file} {
  set block [ord::get_db_block]
  set missed {}
  set out [open $file w]
  set columns {clock regs lead read next input input_hold read_hold}
  puts $out [format "%-32s %8s %6s %8s %8s %8s %8s %10s %10s" macro {*}$columns]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
      continue
    }
    set registers [macro_read_registers $inst]
    set timing [macro_timing $inst $registers]
    set row [list [$inst getName]]
    foreach key $columns {
      if {$key eq "regs"} {
        lappend row [llength $registers]
      } elseif {[dict exists $timing $key] && [dict get $timing $key] ne "-"} {
        lappend row [format %.3f [dict get $timing $key]]
      } else {
        lappend row -
      }
    }
    puts $out [format "%-32s %8s %6s %8s %8s %8s %8s %10s %10s" {*}$row]
    # a macro without a clock or read registers is listed and missed, never left out
    if {![dict exists $timing lead] || [dict get $timing lead] < $lead_least} {
      lappend missed [$inst getName]
    }
  }

  # The skew limit counts flip-flops, not macros, so the macros' early clock is kept out of these lines.
  # A flip-flop behind an inverted clock sees the clock's fall as its rising edge, so each pin counts
  # the earlier arrival of its two edges.
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set edges {}
      foreach property {arrival_max_rise arrival_max_fall} {
        set arrival [get_property $pin $property]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
          lappend edges $arrival
        }
      }
      if {[llength $edges]} {
        lappend arrivals [tcl::mathfunc::min {*}$edges]
      }
    }
    if {[llength $arrivals]} {
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      puts $out [format "flip-flops of %s %d, clock arrival %.3f to %.3f ns, spread %.3f ns" [get_name $clock] \
        [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
    } else {
      puts $out "flip-flops of [get_name $clock]: no clock arrival"
    }
  }
  close $out
  return $missed
}
