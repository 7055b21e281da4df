set top morwell_det
set target_utilization 62

set kit_macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set block_lefs [list build/corr_partition/views/corr_partition.lef]
set block_views [list build/corr_partition/views/corr_partition]
set macro_halo 5.0

set signal_layers Metal2-TopMetal1
set place_density 0.82
