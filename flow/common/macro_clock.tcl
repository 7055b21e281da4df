source flow/common/guides.tcl

# A kit SRAM's read takes 6.6 to 6.9 ns of the 7.81 ns period at the slow corner, into read registers
# beside its pins. The tree builder balances a macro like any sink, so where it lands against its read
# registers is chance: 0.05 ns before them in release 1.0, up to 0.13 ns after them in release 1.1.
# Here the macros are left out of the tree and then clocked from the net that clocks their read
# registers' gate, through one buffer of their own, which puts them ahead of those registers by the
# gate and its branch.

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

# after the tree: a buffer beside each read gate, on the gate's clock net, drives its macro's clock pins
proc attach_macro_clocks {buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  dict for {macro iterms} $::detached_macro_clocks {
    set inst [$block findInst $macro]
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
    puts "macro clock: $macro, [llength $iterms] clock pins on [$buffer getName] from [$gate_net getName]"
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

# Each macro's clock arrival against its earliest read register at the slow corner (late arrivals of
# both, since the fast corner takes the min analysis), and the slack of
# the read paths and of the read registers' next stage. Returns the macros whose lead is below target
# or cannot be measured.
proc report_macro_clocks {lead_target file} {
  set block [ord::get_db_block]
  set missed {}
  set out [open $file w]
  puts $out [format "%-32s %8s %8s %8s %8s %8s" macro clock regs lead read next]
  foreach inst [$block getInsts] {
    set imaster [$inst getMaster]
    if {![$imaster isBlock] || ![string match RM_IHPSG13_* [$imaster getName]]} {
      continue
    }
    set macro_arrival {}
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend macro_arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      }
    }
    set register_arrival {}
    set read_slack {}
    set next_slack {}
    foreach member [macro_group $inst] {
      if {![[$member getMaster] isSequential] || ![macro_read_register $member $inst]} {
        continue
      }
      set cell [get_cells [$member getName]]
      lappend register_arrival [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]
      lappend read_slack [get_property [get_pins -of_objects $cell -filter "name == D"] slack_max]
      lappend next_slack [get_property [get_pins -of_objects $cell -filter "name == Q"] slack_max]
    }
    # a macro without a clock or read registers is listed and missed, never left out
    if {![llength $macro_arrival] || ![llength $register_arrival]} {
      set clock [expr {[llength $macro_arrival] ? [format %.3f [tcl::mathfunc::max {*}$macro_arrival]] : "-"}]
      puts $out [format "%-32s %8s %8d %8s %8s %8s" [$inst getName] $clock [llength $register_arrival] - - -]
      lappend missed [$inst getName]
      continue
    }
    set clock [tcl::mathfunc::max {*}$macro_arrival]
    set lead [expr {[tcl::mathfunc::min {*}$register_arrival] - $clock}]
    puts $out [format "%-32s %8.3f %8d %8.3f %8.3f %8.3f" [$inst getName] $clock [llength $register_arrival] $lead \
      [tcl::mathfunc::min {*}$read_slack] [tcl::mathfunc::min {*}$next_slack]]
    if {$lead < $lead_target} {
      lappend missed [$inst getName]
    }
  }
  close $out
  return $missed
}
