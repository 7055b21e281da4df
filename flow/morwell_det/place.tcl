set scan_domains {clk 2 hclk 1 tck 1}
set first_scan_chain 16

# read registers of the queue beside its pins; the context channels are kept for wires
fence_read_registers $macro_halo RM_IHPSG13_2P_256x32_c2_bm_bist
