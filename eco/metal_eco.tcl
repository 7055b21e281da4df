# release 1.2 on the spare cells of the routed 1.1 top
source flow/common/setup.tcl
source tools/eco_route.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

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

# bridge: the request counts only while the register file is idle
set req [net u_ahb_bridge.u_req_sync.q]
set rstate0 [net {u_regfile.rstate[0]}]
set rstate1 [net {u_regfile.rstate[1]}]
set stale [net u_ahb_bridge.stale]
set rf_start [net u_ahb_bridge.rf_start]
set rf_done [net u_regfile.rf_done]
set req_loads {}
foreach iterm [$req getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
    lappend req_loads $iterm
  }
}
if {[llength $req_loads] != 3} {
  error "eco: req_clk has [llength $req_loads] loads besides the scan path, not 3"
}

# bridge: cstate[0] leaves C_ACCESS on rf_done, its a221oi term B1 & B2 with cstate[0] on B2
set next0 [driver [pin_net [inst {u_ahb_bridge.cstate[0]$_DFFE_PN0P_}] D]]
if {[master_of $next0] ne "sg13g2_a221oi_1" || [pin_net $next0 B1] ne $rf_done
    || [pin_net $next0 B2] ne [net {u_ahb_bridge.cstate[0]}]} {
  error "eco: cstate\[0\]'s next state is not rf_done & cstate\[0\] on an a221oi"
}

# Cluster 05 is the nearest to the bridge's clk half, the register file's state and rf_done that has
# both nor2, the and2, a nand2 and the or2 free: spare_05_nor2_1_0 decodes R_IDLE, spare_05_and2_1_0
# qualifies the request, and spare_05_nand2_1_0, spare_05_nor2_1_1 and spare_05_or2_1_0 add the drop
# of a stale access to the completion term.
set near [list [driver $req] [driver $rstate0] [driver $rstate1] [driver $stale] [driver $rf_start] $next0]
foreach iterm $req_loads {
  lappend near [$iterm getInst]
}
lassign [take_spares $near {sg13g2_nor2_1 sg13g2_and2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_or2_1} \
  {spare_05_nor2_1_0 spare_05_and2_1_0 spare_05_nand2_1_0 spare_05_nor2_1_1 spare_05_or2_1_0}] \
  idle_gate ready_gate stale_gate drop_gate end_gate

# rf_ready = !(rstate[1] | rstate[0]), as R_IDLE is 0
set rf_ready [new_net eco_rf_ready]
join_pin $idle_gate A $rstate1
join_pin $idle_gate B $rstate0
join_pin $idle_gate Y $rf_ready

# req_ready = req_clk & rf_ready takes every functional load of req_clk
set req_ready [new_net eco_req_ready]
join_pin $ready_gate A $req
join_pin $ready_gate B $rf_ready
join_pin $ready_gate X $req_ready
foreach iterm $req_loads {
  join_pin [$iterm getInst] [[$iterm getMTerm] getName] $req_ready
}

# drop = stale & rf_ready & !rf_start ends an access that the register file does not hold
set stale_ready_n [new_net eco_stale_ready_n]
join_pin $stale_gate A $stale
join_pin $stale_gate B $rf_ready
join_pin $stale_gate Y $stale_ready_n
set drop [new_net eco_stale_drop]
join_pin $drop_gate A $stale_ready_n
join_pin $drop_gate B $rf_start
join_pin $drop_gate Y $drop
set access_end [new_net eco_access_end]
join_pin $end_gate A $rf_done
join_pin $end_gate B $drop
join_pin $end_gate X $access_end
join_pin $next0 B1 $access_end

# bridge: ack clears while hclk is in reset, whatever the state; ack's next state is ANDed with
# hclk_up_clk on spare_08_and2_1_0, the nearest free and2, since cluster 05 has used its own
set hclk_up [net u_clock_reset.u_hclk_up_clk.q]
set ack_flop [inst {u_ahb_bridge.ack$_DFFE_PN0P_}]
set ack_next [pin_net $ack_flop D]
if {[llength [$ack_next getITerms]] != 2} {
  error "eco: ack's next state has loads besides ack"
}
lassign [take_spares [list [driver $ack_next] $ack_flop [driver $hclk_up]] {sg13g2_and2_1} {spare_08_and2_1_0}] ack_gate
set ack_cleared [new_net eco_ack_next]
join_pin $ack_gate A $ack_next
join_pin $ack_gate B $hclk_up
join_pin $ack_gate X $ack_cleared
join_pin $ack_flop D $ack_cleared

# ID: rf_rdata[0] loads local data bit 0 under the local-read select (a22oi, B1 the partition's bit 0);
# word index 0 is ORed into that data bit, so the metal revision reads 0x01
set load0 [driver [pin_net [inst {u_regfile.rf_rdata[0]$_DFFE_PP_}] D]]
set local_term {}
foreach iterm [$load0 getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set gate [driver [$iterm getNet]]
  if {[string match sg13g2_buf_* [master_of $gate]]} {
    set gate [driver [pin_net $gate A]]
  }
  if {[master_of $gate] eq "sg13g2_a22oi_1" && [pin_net $gate B1] eq [net {u_scheduler.pacc_rdata[0]}]} {
    set local_term $gate
  }
}
if {$local_term eq {}} {
  error "eco: rf_rdata\[0\]'s next state has no local term"
}
set local0 [pin_net $local_term A2]

# rf_addr[7:2] == 0, the nor2 that also selects ID bit 8
set index0 [net _04636_]
if {[master_of [driver $index0]] ne "sg13g2_nor2_1"} {
  error "eco: the word index 0 is not on a nor2"
}
# spare_08_or2_1_0: cluster 08 is the nearest to the register file's read data with its or2 free
lassign [take_spares [list $local_term [driver $local0] [driver $index0]] {sg13g2_or2_1} {spare_08_or2_1_0}] id_gate
set id_data0 [new_net eco_id_data0]
join_pin $id_gate A $local0
join_pin $id_gate B $index0
join_pin $id_gate X $id_data0
join_pin $local_term A2 $id_data0

foreach spare [list $idle_gate $ready_gate $stale_gate $drop_gate $end_gate $ack_gate $id_gate] {
  $spare setDoNotTouch 1
}
set names [lsort [lmap net $touched {$net getName}]]
puts "eco: [llength $names] nets change pins: $names"

# Each touched net loses its wires and gets guides on Metal1 to Metal3 over its pins' box, 10 um
# larger. Other nets keep their wires; those that stay below Metal4 may move only there.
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

write_db $build_dir/eco.odb
