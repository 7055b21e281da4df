proc net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# a spare cell is free while each input is on its cluster's tie net and its output is open
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# free cells of the given masters from the cluster nearest to the cells that they serve, which must be
# the cells that the comments below name
proc take_spares {near masters expected} {
  set x 0.0
  set y 0.0
  foreach inst $near {
    lassign [centre $inst] inst_x inst_y
    set x [expr {$x + $inst_x / [llength $near]}]
    set y [expr {$y + $inst_y / [llength $near]}]
  }
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
      dict lappend clusters $number $inst
    }
  }
  set best {}
  set best_distance inf
  dict for {number members} $clusters {
    set free {}
    set centre_x 0.0
    set centre_y 0.0
    foreach inst $members {
      lassign [centre $inst] inst_x inst_y
      set centre_x [expr {$centre_x + $inst_x / [llength $members]}]
      set centre_y [expr {$centre_y + $inst_y / [llength $members]}]
      if {[spare_free $inst]} {
        lappend free $inst
      }
    }
    set picked {}
    foreach master $masters {
      set index [lsearch -exact [lmap inst $free {master_of $inst}] $master]
      if {$index < 0} {
        set picked {}
        break
      }
      lappend picked [lindex $free $index]
      set free [lreplace $free $index $index]
    }
    set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
    if {$picked ne {} && $distance < $best_distance} {
      set best $picked
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "eco: no cluster has $masters free"
  }
  puts "eco: [lmap inst $best {$inst getName}], cluster centre [format %.1f [ord::dbu_to_microns [expr {round($best_distance)}]]] um from the cells served"
  if {[lmap inst $best {$inst getName}] ne $expected} {
    error "eco: the query found [lmap inst $best {$inst getName}], not $expected"
  }
  foreach inst $best {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
  return $best
}

# Logic of a cell's output pin from the timing libraries, as a Tcl expression over its input pins; a
# register, latch or clock gate has none.
proc output_expression {master pin} {
  global output_expressions
  if {![info exists output_expressions($master/$pin)]} {
    set function [get_property [lindex [get_lib_pins $master/$pin] 0] function]
    if {$function eq "" || [string match *IQ* $function]} {
      set output_expressions($master/$pin) {}
    } else {
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$inputs(&)} function
      set output_expressions($master/$pin) [string map {* && + ||} $function]
    }
  }
  return $output_expressions($master/$pin)
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Value of a net from the values of the leaf nets that its combinational fan-in reaches (a dict by the
# database's net names); an error where the fan-in reaches any other source.
proc net_value {net leaves} {
  set name [$net getName]
  if {[dict exists $leaves $name]} {
    return [dict get $leaves $name]
  }
  set iterm [driver_iterm $net]
  if {$iterm eq "NULL"} {
    error "eco: $name reaches no leaf"
  }
  set inst [$iterm getInst]
  set expression [output_expression [master_of $inst] [[$iterm getMTerm] getName]]
  if {$expression eq ""} {
    error "eco: $name comes from the register [$inst getName]"
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      if {[$input getNet] eq "NULL"} {
        error "eco: [$inst getName]/[[$input getMTerm] getName] is open"
      }
      set inputs([[$input getMTerm] getName]) [net_value [$input getNet] $leaves]
    }
  }
  return [expr $expression]
}

# whether the combinational fan-in of a net reaches one of the named nets, within a number of cells
proc fanin_reaches {net names depth} {
  set targets [lmap name $names {net $name}]
  set front [list $net]
  set seen [list $net]
  for {set level 0} {$level <= $depth} {incr level} {
    set next {}
    foreach net $front {
      if {$net in $targets} {
        return 1
      }
      set iterm [driver_iterm $net]
      if {$iterm eq "NULL" || [output_expression [master_of [$iterm getInst]] [[$iterm getMTerm] getName]] eq ""} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        set source [$input getNet]
        if {[$input isInputSignal] && $source ne "NULL" && [lsearch -exact $seen $source] < 0} {
          lappend seen $source
          lappend next $source
        }
      }
    }
    set front $next
  }
  return 0
}

# Nets within a number of cells after the leaf nets whose logic is the given function of the leaves
# alone. The function is a lambda that takes the leaves' values as a list, in the order of the names.
proc nets_by_function {leaf_names function depth} {
  set combinations [expr {1 << [llength $leaf_names]}]
  set front [lmap name $leaf_names {net $name}]
  set keys [lmap leaf $front {$leaf getName}]
  set seen {}
  set found {}
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          set candidate [$output getNet]
          if {[$output isOutputSignal] && $candidate ne "NULL" && [lsearch -exact $seen $candidate] < 0} {
            lappend seen $candidate
            lappend next $candidate
          }
        }
      }
    }
    foreach net $next {
      set equal 1
      for {set code 0} {$code < $combinations && $equal} {incr code} {
        set leaves {}
        set values {}
        set bit 0
        foreach key $keys {
          dict set leaves $key [expr {($code >> $bit) & 1}]
          lappend values [expr {($code >> $bit) & 1}]
          incr bit
        }
        if {[catch {net_value $net $leaves} got] || $got != [apply $function $values]} {
          set equal 0
        }
      }
      if {$equal} {
        lappend found $net
      }
    }
    set front $next
  }
  return $found
}

# The register file's read data bit takes the local data under the local-read select on an AND-OR-invert
# gate whose other terms take the partition's and the contexts' data. Synthesis puts that gate a few
# cells before the data flop (release 1.1: an a22oi with the local data on A2; release 3.0: an a221oi
# with it on B2), so the gate is the one in the flop's fan-in with a pin on the partition's data bit. The
# local data is the pin of another AND term whose fan-in reaches the register index and leaves out the
# access state, which its partner, the select, reaches. Where synthesis split the local data over
# several terms (release 2.0's bit 8), no pin qualifies and the query stops. The equivalence check of
# the changed netlist is the proof that the pin was the whole local data. Returns the gate and the pin.
proc local_read_input {bit} {
  set partition_data [net "u_scheduler.pacc_rdata\[$bit\]"]
  set state {u_regfile.rstate[0] u_regfile.rstate[1]}
  set index [lmap address {2 3 4 5 6 7} {string cat "u_ahb_bridge.rf_addr\[" $address "\]"}]
  set front [list [pin_net [inst "u_regfile.rf_rdata\[$bit\]\$_DFFE_PP_"] D]]
  set found {}
  for {set level 0} {$level < 6 && $found eq {}} {incr level} {
    set next {}
    foreach net $front {
      set iterm [driver_iterm $net]
      if {$iterm eq "NULL" || [output_expression [master_of [$iterm getInst]] [[$iterm getMTerm] getName]] eq ""} {
        continue
      }
      set gate [$iterm getInst]
      foreach input [$gate getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          if {[$input getNet] eq $partition_data} {
            lappend found $gate
          }
          lappend next [$input getNet]
        }
      }
    }
    set front $next
  }
  if {[llength $found] != 1 || ![regexp {^sg13g2_a2+1?oi_} [master_of [lindex $found 0]]]} {
    error "eco: rf_rdata\[$bit\]'s fan-in has no single AND-OR-invert gate on the partition's data bit"
  }
  set gate [lindex $found 0]
  set terms {}
  foreach input [$gate getITerms] {
    if {[$input isInputSignal]} {
      set pin [[$input getMTerm] getName]
      dict lappend terms [string index $pin 0] $pin
    }
  }
  set local {}
  dict for {term pins} $terms {
    if {[llength $pins] != 2 || [pin_net $gate [lindex $pins 0]] eq $partition_data
        || [pin_net $gate [lindex $pins 1]] eq $partition_data} {
      continue
    }
    set state_reach [lmap pin $pins {fanin_reaches [pin_net $gate $pin] $state 16}]
    set index_reach [lmap pin $pins {fanin_reaches [pin_net $gate $pin] $index 16}]
    foreach pin $pins select [lreverse $pins] reaches_state $state_reach reaches_index $index_reach {
      if {!$reaches_state && $reaches_index && [fanin_reaches [pin_net $gate $select] $state 16]} {
        lappend local $pin
      }
    }
  }
  if {[llength $local] != 1} {
    error "eco: [$gate getName] has no single local data pin beside the local-read select"
  }
  return [list $gate [lindex $local 0]]
}

# the gate alone, where the local data is on A2 (release 1.1's netlist)
proc local_read_term {bit} {
  lassign [local_read_input $bit] gate pin
  if {$pin ne "A2"} {
    error "eco: rf_rdata\[$bit\]'s local data is on [$gate getName]/$pin, not A2"
  }
  return $gate
}

# every net that gains or loses a pin is routed again
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Each touched net loses its wires and gets guides on Metal1 to Metal3 over its pins' box, 10 um
# larger.
proc guide_touched {} {
  global touched
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 10.0]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set x0 [expr {max([tcl::mathfunc::min {*}$xs] - $margin, [$core xMin])}]
    set y0 [expr {max([tcl::mathfunc::min {*}$ys] - $margin, [$core yMin])}]
    set x1 [expr {min([tcl::mathfunc::max {*}$xs] + $margin, [$core xMax])}]
    set y1 [expr {min([tcl::mathfunc::max {*}$ys] + $margin, [$core yMax])}]
    foreach name {Metal1 Metal2 Metal3} {
      set layer [$tech findLayer $name]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
  }
}

# The touched nets are routed again on their guides, with the router's layer controls of
# tools/eco_route.tcl. Other nets keep their wires; those that stay below Metal4 may move only there.
proc reroute_touched {} {
  global touched
  set block [ord::get_db_block]
  set names [lsort [lmap net $touched {$net getName}]]
  puts "eco: [llength $names] nets change pins: $names"
  guide_touched

  set low_nets {}
  set high_nets {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set level 0
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        set level [expr {max($level, [$layer getRoutingLevel])}]
      }
    }
    if {$level <= 3} {
      lappend low_nets [$net getName]
    } else {
      lappend high_nets [$net getName]
    }
  }
  puts "eco: [llength $low_nets] routed nets below Metal4, [llength $high_nets] reach it"

  set_routing_layers -signal Metal1-TopMetal1
  eco_layer_range $low_nets Metal1-Metal3
  eco_layer_range $names Metal2-Metal3
  eco_detailed_route [report_file eco_drc.rpt] $high_nets
  check_antennas -report_file [report_file eco_antenna.rpt]
}

# routing level of a net's highest wire, 0 for a net without one
proc wire_top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level 0
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      set level [expr {max($level, [$layer getRoutingLevel])}]
    }
  }
  return $level
}

# The touched nets, less those kept (nets that only lose a pin, cut with cut_wire_at), lose their wires
# and are routed again on Metal2 and Metal3 in a scratch design in which every other net is held
# (eco/hold_nets.py, eco/route_held.tcl), so that the router moves nothing else. A net whose wire
# reaches Metal4 or above would lose shapes on masks that a change in metal alone keeps, so the edit
# stops on it: the change must take a net whose wire stays below Metal4, or a copy from a spare cell.
proc hand_over_touched {kept} {
  global touched build_dir
  set tech [[ord::get_db] getTech]
  set routed {}
  set high {}
  foreach net $touched {
    if {[lsearch -exact $kept $net] >= 0} {
      continue
    }
    set level [wire_top_level $net]
    if {$level > 3} {
      lappend high "[$net getName] ([[$tech findRoutingLayer $level] getName])"
    }
    lappend routed $net
  }
  if {$high ne {}} {
    error "eco: the wires of [join $high {, }] reach above Metal3, and routing them again would change those masks"
  }
  foreach net $routed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set names [lsort [lmap net $routed {$net getName}]]
  puts "eco: [llength $names] nets change pins: $names"
  set file [open $build_dir/eco_nets.txt w]
  puts $file [join $names \n]
  close $file
  write_db $build_dir/eco_edit.odb
  write_def $build_dir/eco_edit.def
}

# Cuts a routed net's wire off one of its pins. The router writes a wire as separate paths, one segment,
# via or patch each. The stub that serves the pin alone goes, from its Metal1 via up through Metal2 to
# the first Via2, and the rest of the wire stays as it was, so that no mask above Metal3 changes. Where
# the Via2 leaves only its Metal3 pad, a patch keeps that pad to the minimum area.
proc cut_wire_at {iterm} {
  set net [$iterm getNet]
  set wire [$net getWire]
  set pin [$iterm getBBox]
  set tech [[ord::get_db] getTech]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        if {$path ne {}} { lappend paths $path }
        set path [list [list layer [[$decoder getLayer] getName] [$decoder getWireType]]]
      } \
      $odb::dbWireDecoder_POINT {
        lappend path [list point {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend path [list point_ext {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend path [list via [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend path [list rect {*}[$decoder getRect]]
      } \
      default {
        error "eco: [$net getName]'s wire has a step ($op) that cut_wire_at does not take"
      }
  }
  if {$path ne {}} { lappend paths $path }

  # the nodes that each path touches: layer and point
  set nodes {}
  set index 0
  foreach path $paths {
    set layer [lindex $path 0 1]
    set touches {}
    foreach step [lrange $path 1 end] {
      switch -- [lindex $step 0] {
        point - point_ext { lappend touches [list $layer [lindex $step 1] [lindex $step 2]] }
        via {
          set via [lindex $step 1]
          lassign [lindex $touches end] - x y
          lappend touches [list [[$via getBottomLayer] getName] $x $y] [list [[$via getTopLayer] getName] $x $y]
        }
      }
    }
    dict set nodes $index [lsort -unique $touches]
    incr index
  }
  proc kind_of {path} {
    set kinds [lmap step [lrange $path 1 end] {lindex $step 0}]
    if {"via" in $kinds} { return via }
    if {"rect" in $kinds} { return rect }
    return segment
  }

  # start at the vias and Metal1 shapes on the pin, and follow the stub while it has one way on
  set removed {}
  set frontier {}
  dict for {index touches} $nodes {
    set path [lindex $paths $index]
    foreach node $touches {
      lassign $node layer x y
      if {$layer eq "Metal1" && $x >= [$pin xMin] && $x <= [$pin xMax] && $y >= [$pin yMin] && $y <= [$pin yMax]} {
        lappend removed $index
        lappend frontier {*}$touches
      }
    }
  }
  if {$removed eq {}} {
    error "eco: no shape of [$net getName] lies on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set pads {}
  while {$frontier ne {}} {
    set frontier [lassign $frontier node]
    if {[lindex $node 0] ni {Metal1 Metal2}} {
      continue
    }
    set ways {}
    dict for {index touches} $nodes {
      if {$index ni $removed && $node in $touches} {
        lappend ways $index
      }
    }
    set onward [lmap index $ways {expr {[kind_of [lindex $paths $index]] eq "rect" ? [continue] : $index}}]
    if {[llength $onward] > 1} {
      continue
    }
    foreach index $ways {
      lappend removed $index
      set path [lindex $paths $index]
      if {[kind_of $path] eq "via" && [[[lindex $path end 1] getBottomLayer] getName] eq "Metal2"} {
        lassign $node - x y
        lappend pads [list $x $y]
        continue
      }
      lappend frontier {*}[dict get $nodes $index]
    }
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set index 0
  foreach path $paths {
    if {$index ni $removed} {
      lassign [lindex $path 0] - layer type
      $encoder newPath [$tech findLayer $layer] $type
      foreach step [lrange $path 1 end] {
        switch -- [lindex $step 0] {
          point { $encoder addPoint [lindex $step 1] [lindex $step 2] }
          point_ext { $encoder addPoint [lindex $step 1] [lindex $step 2] [lindex $step 3] }
          via { $encoder addTechVia [lindex $step 1] }
          rect { $encoder addRect {*}[lrange $step 1 4] }
        }
      }
    }
    incr index
  }
  foreach pad $pads {
    lassign $pad x y
    set hop 0
    dict for {index touches} $nodes {
      if {$index ni $removed && [list Metal3 $x $y] in $touches && [kind_of [lindex $paths $index]] eq "segment"} {
        set hop 1
      }
    }
    if {!$hop} {
      $encoder newPath [$tech findLayer Metal3] $type
      $encoder addPoint $x $y
      $encoder addRect -380 -100 380 100
    }
  }
  $encoder end
  puts "eco: [$net getName] cut off [[$iterm getInst] getName]/[[$iterm getMTerm] getName], [llength $removed] of [llength $paths] paths, [llength $pads] left at Metal3"
}
