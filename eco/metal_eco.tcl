# release 1.2 on the spare cells of the routed 1.1 top
source flow/common/setup.tcl
source tools/eco_route.tcl
source eco/eco_lib.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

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

# ID: rf_rdata[0] loads local data bit 0 under the local-read select; word index 0 is ORed into that
# data bit, so the metal revision reads 0x01
set local_term [local_read_term 0]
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
reroute_touched

write_db $build_dir/eco.odb
