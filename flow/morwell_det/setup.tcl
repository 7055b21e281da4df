set top morwell_det
set target_utilization 62

set kit_macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set block_lefs [list build/corr_partition/views/corr_partition.lef]
set block_views [list build/corr_partition/views/corr_partition]
set macro_halo 5.0

set signal_layers Metal2-TopMetal1
set place_density 0.82

# The top's macros read in 5.15 to 5.57 ns at the slow corner, so each is led only as far as its read
# paths keep 0.25 ns after the tree. A feed taken from higher in the tree loads the nets above the
# macro's gate and delays every register below them.
set macro_clock_lead {read 0.25}
