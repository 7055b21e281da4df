set level $::env(LEVEL)
set build_dir build/$level
file mkdir $build_dir/reports

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# Stages repair at the slow and the fast corner together, since hold is judged at both. A timing view
# is written with one corner alone (CORNER), because with several loaded every view takes the slow
# clock-to-output.
set corners [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "slow fast"}]
set corner [lindex $corners 0]
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

set_thread_count $::env(THREADS)

source flow/$level/setup.tcl

# views of a kit macro: the platform's copy where there is one
proc macro_view {name kind {corner slow}} {
  global platform_dir sram_dir sram_corners
  set file [expr {$kind eq "lef" ? "$name.lef" : "${name}_[dict get $sram_corners $corner].lib"}]
  foreach dir [list $platform_dir/$kind $sram_dir/$kind] {
    if {[file exists $dir/$file]} {
      return $dir/$file
    }
  }
  error "no $kind view of $name"
}

# libraries, by corner
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  read_liberty {*}$corner_option $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $view_corner].lib
  foreach name $kit_macros {
    read_liberty {*}$corner_option [macro_view $name lib $view_corner]
  }
  foreach view $block_views {
    read_liberty {*}$corner_option ${view}_$view_corner.lib
  }
}

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Global routing keeps these shares of each layer free for detailed routing; the floorplan sizes
# macro channels by what is left.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Hold into the kit's SRAMs needs a margin at the fast corner before routing. The ECO on the routed
# design keeps 0.12 ns at both levels, because the port budgets count from the clock of a register at
# the mean arrival, which another analysis picks elsewhere. The partition's input ports read up to
# 0.07 ns less hold at sign-off than here, where the fast corner shares its session with the slow one
# (run r12: pass_shift[3] to shift[3] at +0.031 ns against +0.103 ns). The top's read 0.06 ns less in
# the flat analysis, whose reference is a partition's register (release 3.0's first layout: rpt_ready to
# rpt_valid at +0.045 ns flat against +0.106 ns at the top).
set hold_margin 0.1
set eco_hold_margin 0.12

# Setup keeps a margin through routing for extraction and sign-off's RC corners. A partition's timing
# view gives the top its internal worst path as the clock pin's minimum period, so the partition
# must not end at zero slack either.
set setup_margin 0.25
set eco_setup_margin 0.2

# Repair keeps data slews under this at the slow corner, far below the kit's limit: a weak driver on a
# long net is what the fill's capacitance slows most (run r09).
set repair_max_slew 0.5
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc report_file {name} {
  global build_dir
  return $build_dir/reports/$name
}

# the core's edges and the grid that macros snap to
proc core_box {} {
  set block [ord::get_db_block]
  set box [$block getCoreArea]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc snap_down {value origin step} {
  return [format %.3f [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]]
}

proc snap_up {value origin step} {
  return [format %.3f [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]]
}

proc cells_of {master} {
  set names {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    lappend names [get_full_name $cell]
  }
  return [lsort -dictionary $names]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}
