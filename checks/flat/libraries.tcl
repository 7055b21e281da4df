# corner of the session: slow unless CORNER names fast
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "slow"}]
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib

set memories {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
foreach memory $memories {
  set found 0
  foreach dir [list $platform_dir/lib $sram_dir/lib] {
    if {[file exists $dir/${memory}_$sram_corner.lib]} {
      read_liberty $dir/${memory}_$sram_corner.lib
      set found 1
      break
    }
  }
  if {!$found} {
    error "no $sram_corner Liberty of $memory"
  }
}
