# mode: func, shift or bist, from the Tcl or environment variable SDC_MODE
if {[info exists ::SDC_MODE]} {
  set mode $::SDC_MODE
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  set mode func
}
if {$mode ni {func shift bist}} {
  error "corr_partition.sdc: unknown mode $mode"
}

# clock
# clk arrives from the root gate of this partition at the top. The design's grade is 144 MHz, and the
# 128 MHz grade is timed on the same layout with CLK_GRADE=128.
set grade [expr {[info exists ::env(CLK_GRADE)] ? $::env(CLK_GRADE) : 144}]
set grade_periods {144 6.9444 128 7.8125}
if {![dict exists $grade_periods $grade]} {
  error "corr_partition.sdc: unknown grade $grade"
}
if {$mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period [dict get $grade_periods $grade]
}
create_clock -name clk -period $clk_period [get_ports clk]

# 3% of the 128 MHz period at both grades; 3% of 6.9444 ns would be less than the specification's
# least uncertainty for clk
if {$mode eq "shift"} {
  set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
} else {
  set_clock_uncertainty -setup 0.234375 [get_clocks clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# test controls
if {$mode eq "shift"} {
  # the tester holds test_mode and scan_en high while the chains shift
  set_case_analysis 1 [get_ports {test_mode scan_en}]
} else {
  # test_mode and scan_en stay low in functional operation and memory bist
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# port electrical
set_load 0.020 [all_outputs]
if {![info exists ::SDC_PORT_DRIVERS] || $::SDC_PORT_DRIVERS} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]

# port budgets
# Every input is launched by a register of the top in the band and every output is captured by one
# there. The top is given 35% of the period for its clock-to-output, the wire to the port section and
# its setup, and the partition keeps 65% between its ports and its own registers. In shift the same
# share of 40 ns covers the 10 ns scan budget of the top's ports and the wires across the band.
set boundary_delay [expr {0.35 * $clk_period}]

# reset from the top's synchronizer
set reset_in [get_ports rst_n]

# samples and pass control
set pass_in [get_ports {smp_valid smp_a* smp_b* pass_start pass_shift* cxl_valid cxl_scale*}]
set pass_out [get_ports pass_busy]

# metrics
set metric_out [get_ports {met_valid met_quad met_data*}]

# configuration bus
set cfg_in [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set cfg_out [get_ports {cfg_ready cfg_rdata*}]

# memory bist
set bist_in [get_ports bist_start]
set bist_out [get_ports {bist_done bist_fail*}]

# scan
set scan_in [get_ports {test_mode scan_en scan_in*}]
set scan_out [get_ports scan_out*]

foreach inputs [list $reset_in $pass_in $cfg_in $bist_in $scan_in] {
  set_input_delay {*}$clk_ref -max $boundary_delay $inputs
  set_input_delay {*}$clk_ref -min 0.0 $inputs
}
foreach outputs [list $pass_out $metric_out $cfg_out $bist_out $scan_out] {
  set_output_delay {*}$clk_ref -max $boundary_delay $outputs
  set_output_delay {*}$clk_ref -min 0.0 $outputs
}

# The metrics enter the top's sum registers, which hang deepest in the top's tree (below the core,
# datapath and input gates) and are clocked after the partition's registers. In func and bist the
# partition therefore holds the metrics 0.2 ns past its reference, so that the 520 bits need no hold
# delay in the band.
if {$mode ne "shift"} {
  set_output_delay {*}$clk_ref -min -0.2 $metric_out
}
