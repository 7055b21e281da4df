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

# the register file's read data bit takes the local data under the local-read select on an a22oi, whose
# B1 is the partition's data bit and A2 the local one
proc local_read_term {bit} {
  set load [driver [pin_net [inst "u_regfile.rf_rdata\[$bit\]\$_DFFE_PP_"] D]]
  foreach iterm [$load getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set gate [driver [$iterm getNet]]
    if {[string match sg13g2_buf_* [master_of $gate]]} {
      set gate [driver [pin_net $gate A]]
    }
    if {[master_of $gate] eq "sg13g2_a22oi_1" && [pin_net $gate B1] eq [net "u_scheduler.pacc_rdata\[$bit\]"]} {
      return $gate
    }
  }
  error "eco: rf_rdata\[$bit\]'s next state has no local term"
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
