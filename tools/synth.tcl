# gatesyn tools/synth.tcl TOP OUT_DIR SDC BLACK_BOX RESETS SOURCES..
# BLACK_BOX is a module hardened on its own (- for none), RESETS the reset ports joined by commas.
lassign $argv top out_dir sdc black_box resets
set sources [lrange $argv 5 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set memories {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# libraries, standard cells first for the time unit
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach memory $memories {
  read_liberty $kit/sg13g2_sram/lib/${memory}_$corner.lib
}

# the technology lef gives wire estimates in place of the library's wire-load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
  read_lef $kit/sg13g2_sram/lef/$memory.lef
}

# cells left to layout: scan flops for scan insertion, delay cells for hold repair
set_dont_use {
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdf*
  sg13g2_dlygate*
  sg13g2_ebufn*
  sg13g2_einvn*
}

# registers keep their names and polarity until the outline is frozen
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
if {$black_box eq "-"} {
  read_rtl -top $top {*}$sources
} else {
  read_rtl -top $top -blackbox $black_box {*}$sources
}
set_reset_inputs [split $resets ,]
link_design $top

# constraints of the functional mode
set SDC_MODE func
read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, also one that is always enabled
set clock_gates [get_cells -hierarchical *.u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/synth.v

# reports
report_cell_usage
report_design_area
report_wns
report_tns
report_worst_slack -min
report_checks -path_count 20 -format end
report_checks -path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
