# release 1.3 on the spare cells of the routed 1.2 top
source flow/common/setup.tcl
source tools/eco_route.tcl
source eco/eco_lib.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# inversions between a net and a source net through a chain of buffers and inverters
proc inversions {net source} {
  set count 0
  while {$net ne $source} {
    set gate [driver $net]
    switch -glob -- [master_of $gate] {
      sg13g2_buf_* {}
      sg13g2_inv_* { incr count }
      default { error "eco: [$net getName] does not come from [$source getName] through buffers and inverters" }
    }
    set net [pin_net $gate A]
  }
  return $count
}

# functional loads of a net, without the scan path
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The core's state flops reset to 1 on flops that reset to 0, so their Q holds the state inverted. The
# first stages of the two copies of core_down take that Q in place of the inverters and buffers that
# restored the sense. The nets that they leave keep their wires, cut off those pins, so that no mask
# above Metal3 changes.
set down_n [pin_net [inst {u_clock_reset.core_down$_DFF_PN1_}] Q]
set kept {}
foreach sync {u_core_down_hclk u_core_down_tck} {
  set first [inst "u_clock_reset.$sync.stage1\$_DFF_PN0_"]
  set old [pin_net $first D]
  if {[inversions $old $down_n] % 2 != 1} {
    error "eco: $sync takes [$down_n getName] without an inversion"
  }
  cut_wire_at [$first findITerm D]
  join_pin $first D $down_n
  lappend kept $old
}

# Each copy then reads the core as up, and a spare inverter restores the sense for its loads, which the
# comments below name.
proc invert_loads {sync load_count expected} {
  set q [net u_clock_reset.$sync.q]
  set loads [functional_loads $q]
  if {[llength $loads] != $load_count} {
    error "eco: $sync.q has [llength $loads] loads besides the scan path, not $load_count"
  }
  lassign [take_spares [lmap iterm $loads {$iterm getInst}] {sg13g2_inv_1} $expected] inverter
  set state [new_net eco_${sync}_n]
  join_pin $inverter A $q
  join_pin $inverter Y $state
  foreach iterm $loads {
    join_pin [$iterm getInst] [[$iterm getMTerm] getName] $state
  }
  return [list $q $inverter]
}

# hclk: spare_05_inv_1_0, from the cluster nearest to the error exit of H_WAIT, its two loads
lassign [invert_loads u_core_down_hclk 2 spare_05_inv_1_0] up_hclk down_inverter

# The bridge's legal term also asks for the core up. core_busy_hclk's one load is a nor2 with the rest of
# the term, whose output has one load: spare_01_and2_1_0, from the cluster nearest to them, ANDs that
# output with the hclk copy, which reads the core as up.
set busy_loads [functional_loads [net u_clock_reset.u_core_busy_hclk.q]]
if {[llength $busy_loads] != 1 || [master_of [set legal_gate [[lindex $busy_loads 0] getInst]]] ne "sg13g2_nor2_1"} {
  error "eco: core_busy_hclk's load is not one nor2"
}
set legal [pin_net $legal_gate Y]
set legal_loads [functional_loads $legal]
if {[llength $legal_loads] != 1} {
  error "eco: the legal term has [llength $legal_loads] loads, not 1"
}
set legal_load [lindex $legal_loads 0]
lassign [take_spares [list $legal_gate [$legal_load getInst]] {sg13g2_and2_1} spare_01_and2_1_0] legal_and
set legal_up [new_net eco_legal_up]
join_pin $legal_and A $legal
join_pin $legal_and B $up_hclk
join_pin $legal_and X $legal_up
join_pin [$legal_load getInst] [[$legal_load getMTerm] getName] $legal_up

# tck: the TAP's start condition gets the inverted copy, and bist_req's next state is ANDed with the
# core up, so that an open request is dropped once the core's reset reaches tck. Cluster 22 is the
# nearest to the TAP's request flop and the copy's load with an inverter and the and2 free:
# spare_22_inv_1_0 for the start condition and spare_22_and2_1_0 for bist_req.
set tck_q [net u_clock_reset.u_core_down_tck.q]
set tck_loads [functional_loads $tck_q]
if {[llength $tck_loads] != 1} {
  error "eco: u_core_down_tck.q has [llength $tck_loads] loads besides the scan path, not 1"
}
set request_flop [inst {u_tap.bist_req$_DFFE_PN0P_}]
set request_next [pin_net $request_flop D]
if {[llength [$request_next getITerms]] != 2} {
  error "eco: bist_req's next state has loads besides its flop"
}
lassign [take_spares [list [driver $tck_q] [[lindex $tck_loads 0] getInst] $request_flop] \
  {sg13g2_inv_1 sg13g2_and2_1} {spare_22_inv_1_0 spare_22_and2_1_0}] tck_inverter request_and

set down_tck [new_net eco_u_core_down_tck_n]
join_pin $tck_inverter A $tck_q
join_pin $tck_inverter Y $down_tck
set load [lindex $tck_loads 0]
join_pin [$load getInst] [[$load getMTerm] getName] $down_tck

set request_up [new_net eco_bist_req_next]
join_pin $request_and A $request_next
join_pin $request_and B $tck_q
join_pin $request_and X $request_up
join_pin $request_flop D $request_up

set spares [list $down_inverter $legal_and $tck_inverter $request_and]

# ID: the metal revision goes from 0x01 to 0x02. Bit 0 takes its local data back, and the or2 of
# release 1.2, spare_08_or2_1_0, ORs word index 0 into local data bit 1 instead.
set id_gate [inst spare_08_or2_1_0]
set term0 [local_read_term 0]
set term1 [local_read_term 1]
set old_data [net eco_id_data0]
if {[pin_net $id_gate X] ne $old_data || [pin_net $term0 A2] ne $old_data} {
  error "eco: spare_08_or2_1_0 does not drive ID bit 0 as release 1.2 left it"
}
$id_gate setDoNotTouch 0
join_pin $term0 A2 [pin_net $id_gate A]
join_pin $id_gate A [pin_net $term1 A2]
set id_data1 [new_net eco_id_data1]
join_pin $id_gate X $id_data1
join_pin $term1 A2 $id_data1
set touched [lsearch -all -inline -not -exact $touched $old_data]
odb::dbNet_destroy $old_data

foreach spare [concat $spares $id_gate] {
  $spare setDoNotTouch 1
}
# The nets that change pins lose their wires here and are routed in a scratch design in which every
# other net is held (eco/hold_nets.py, eco/route_held.tcl), so that the router moves nothing else.
set routed {}
foreach net $touched {
  if {$net ni $kept} {
    lappend routed $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set names [lsort [lmap net $routed {$net getName}]]
puts "eco: [llength $names] nets change pins: $names"
set file [open $build_dir/eco_nets.txt w]
puts $file [join $names \n]
close $file
write_db $build_dir/eco_edit.odb
write_def $build_dir/eco_edit.def
