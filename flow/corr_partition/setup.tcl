set top corr_partition
set target_utilization 63

set kit_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set block_lefs {}
set block_views {}
set macro_halo 5.0

set signal_layers Metal2-Metal5
set place_density 0.72

# Every macro's clock leads its earliest read register by about 1.0 ns at the slow corner, because the
# history macro's access takes up to 6.86 ns of the 6.94 ns period. The partition's tree is shallow, so
# even the clock port's net gives less than that, and the stage stops only below 0.7 ns.
set macro_clock_lead 1.0
set macro_clock_lead_least 0.7
