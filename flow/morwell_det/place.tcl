set scan_domains {clk 2 hclk 1 tck 1}
set first_scan_chain 16

fence_read_registers $macro_halo
