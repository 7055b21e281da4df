# both levels flat with parasitics, constraints and one window's activity, at the typical corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner typ_1p20V_25C

# a kit view: the platform's copy where there is one
proc kit_file {name} {
  global platform_dir sram_dir
  foreach dir [list $platform_dir/lib $sram_dir/lib] {
    if {[file exists $dir/$name]} {
      return $dir/$name
    }
  }
  error "power: no $name in the kit"
}

# libraries
read_liberty [kit_file sg13g2_stdcell_$corner.lib]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
               RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty [kit_file ${macro}_$corner.lib]
}

# both levels, flat
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design morwell_det
set partitions [get_cells -filter "ref_name == corr_partition" *]
if {[llength $partitions] != 4} {
  error "power: [llength $partitions] partitions in the top netlist"
}

# parasitics of the routed levels; a stage database has none, which the report states
set parasitics "none"
if {$::env(TOP_SPEF) ne "" && $::env(PARTITION_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
  }
  set parasitics "$::env(TOP_SPEF), $::env(PARTITION_SPEF)"
}

set ::env(SDC_MODE) func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_saif -scope $::env(SCOPE) $::env(SAIF)
