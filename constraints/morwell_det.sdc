# mode: func, shift or bist, from the Tcl or environment variable SDC_MODE
if {[info exists ::SDC_MODE]} {
  set mode $::SDC_MODE
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  set mode func
}
if {$mode ni {func shift bist}} {
  error "morwell_det.sdc: unknown mode $mode"
}

# clocks
# The design's grade of clk is 144 MHz, and the 128 MHz grade is timed on the same layout with
# CLK_GRADE=128.
set grade [expr {[info exists ::env(CLK_GRADE)] ? $::env(CLK_GRADE) : 144}]
set grade_periods {144 6.9444 128 7.8125}
if {![dict exists $grade_periods $grade]} {
  error "morwell_det.sdc: unknown grade $grade"
}
if {$mode eq "shift"} {
  set clk_period 40.0
  set hclk_period 40.0
  set tck_period 40.0
} else {
  set clk_period [dict get $grade_periods $grade]
  set hclk_period 20.0
  set tck_period 50.0
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name tck -period $tck_period [get_ports tck]

foreach {clock period} [list clk $clk_period hclk $hclk_period tck $tck_period] {
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}
# clk keeps 3% of the 128 MHz period at both grades, since 3% of 6.9444 ns would be less than the
# specification's least uncertainty for it
if {$mode ne "shift"} {
  set_clock_uncertainty -setup 0.234375 [get_clocks clk]
}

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
set hclk_ref [at_mean_arrival hclk]
set tck_ref [at_mean_arrival tck]

# sample input, west
set smp_in [get_ports {smp_valid smp_data*}]
set smp_out [get_ports smp_ready]
if {$mode eq "shift"} {
  set smp_delay [expr {0.25 * $clk_period}]
} else {
  set smp_delay 3.1
}
set_input_delay {*}$clk_ref -max $smp_delay $smp_in
set_input_delay {*}$clk_ref -min 0.0 $smp_in
set_output_delay {*}$clk_ref -max $smp_delay $smp_out
set_output_delay {*}$clk_ref -min 0.0 $smp_out

# reports, east
set rpt_in [get_ports rpt_ready]
set rpt_out [get_ports {rpt_valid rpt_data*}]
if {$mode eq "shift"} {
  set rpt_delay [expr {0.25 * $clk_period}]
} else {
  set rpt_delay 3.9
}
set_input_delay {*}$clk_ref -max $rpt_delay $rpt_in
set_input_delay {*}$clk_ref -min 0.0 $rpt_in
set_output_delay {*}$clk_ref -max $rpt_delay $rpt_out
set_output_delay {*}$clk_ref -min 0.0 $rpt_out

# ahb-lite slave, west
# hresetn is released on an hclk edge, as AHB-Lite requires, and resets the bridge directly so that it
# answers in the first cycle after the reset, so it is timed with the bus inputs for recovery and removal
set ahb_in [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_out [get_ports {hrdata* hreadyout hresp}]
if {$mode eq "shift"} {
  set ahb_in_delay [expr {0.25 * $hclk_period}]
  set ahb_out_delay [expr {0.25 * $hclk_period}]
} else {
  set ahb_in_delay 9.0
  set ahb_out_delay 10.0
}
set_input_delay {*}$hclk_ref -max $ahb_in_delay $ahb_in
set_input_delay {*}$hclk_ref -min 0.0 $ahb_in
set_output_delay {*}$hclk_ref -max $ahb_out_delay $ahb_out
set_output_delay {*}$hclk_ref -min 0.0 $ahb_out

# test access port, west
# tdo is launched on the falling edge of tck and sampled outside on the rising edge.
set tap_in [get_ports {tms tdi}]
set tap_out [get_ports tdo]
if {$mode eq "shift"} {
  set tap_delay [expr {0.25 * $tck_period}]
} else {
  set tap_delay 20.0
}
set_input_delay {*}$tck_ref -max $tap_delay $tap_in
set_input_delay {*}$tck_ref -min 0.0 $tap_in
set_output_delay {*}$tck_ref -max $tap_delay $tap_out
set_output_delay {*}$tck_ref -min 0.0 $tap_out

# test ports, west
# chains 0 to 17 are clocked by clk, chain 18 by hclk and chain 19 by tck
set clk_test_in {test_mode scan_en}
set clk_test_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend clk_test_in "scan_in\[$chain\]"
  lappend clk_test_out "scan_out\[$chain\]"
}
set test_ports [list \
  $clk_ref $clk_period $clk_test_in $clk_test_out \
  $hclk_ref $hclk_period {scan_in[18]} {scan_out[18]} \
  $tck_ref $tck_period {scan_in[19]} {scan_out[19]}]
foreach {ref period inputs outputs} $test_ports {
  set test_delay [expr {0.25 * $period}]
  set_input_delay {*}$ref -max $test_delay [get_ports $inputs]
  set_input_delay {*}$ref -min 0.0 [get_ports $inputs]
  set_output_delay {*}$ref -max $test_delay [get_ports $outputs]
  set_output_delay {*}$ref -min 0.0 [get_ports $outputs]
}

# asynchronous resets
# rst_n is released through a two-flop synchronizer in clk. In shift the synchronizer is bypassed and the
# tester holds rst_n. The path is bounded to one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# rst_n: its release is retimed by the synchronizer, so hold does not apply
set_false_path -hold -from [get_ports rst_n]
# trst_n resets the tap directly. It is released while tms is high, as IEEE 1149.1 asks, so the controller
# stays in Test-Logic-Reset, and the only tck registers that may change at the release feed synchronizers.
# The path is bounded to one tck period.
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
# trst_n: a late release only delays those synchronizers by one tck cycle, so hold does not apply
set_false_path -hold -from [get_ports trst_n]

# clock domain crossings
# Every path from clk to hclk or tck ends at a two-flop synchronizer or at held data that a synchronized
# handshake qualifies. One core period keeps such data well inside the two destination cycles that its
# control takes.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks {hclk tck}]
# the launching and capturing clocks are asynchronous, so hold does not apply
set_false_path -hold -from [get_clocks clk] -to [get_clocks {hclk tck}]
# paths from hclk and tck into clk are bounded in the same way for the same reason
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks {hclk tck}] -to [get_clocks clk]
# the launching and capturing clocks are asynchronous, so hold does not apply
set_false_path -hold -from [get_clocks {hclk tck}] -to [get_clocks clk]
