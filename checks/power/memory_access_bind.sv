bind RM_IHPSG13_2P_512x32_c2_bm_bist memory_access_counter #(.MACRO("RM_IHPSG13_2P_512x32_c2_bm_bist"), .PORT("A"))
  u_access_a (.clock(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist memory_access_counter #(.MACRO("RM_IHPSG13_2P_512x32_c2_bm_bist"), .PORT("B"))
  u_access_b (.clock(B_CLK), .enable(B_MEN), .write(B_WEN), .read(B_REN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist memory_access_counter #(.MACRO("RM_IHPSG13_2P_512x32_c2_bm_bist"), .PORT("A_BIST"))
  u_access_a_bist (.clock(A_BIST_CLK), .enable(A_BIST_MEN), .write(A_BIST_WEN), .read(A_BIST_REN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist memory_access_counter #(.MACRO("RM_IHPSG13_2P_512x32_c2_bm_bist"), .PORT("B_BIST"))
  u_access_b_bist (.clock(B_BIST_CLK), .enable(B_BIST_MEN), .write(B_BIST_WEN), .read(B_BIST_REN));

bind RM_IHPSG13_1P_512x64_c2_bm_bist memory_access_counter #(.MACRO("RM_IHPSG13_1P_512x64_c2_bm_bist"), .PORT("A"))
  u_access_a (.clock(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist memory_access_counter #(.MACRO("RM_IHPSG13_1P_512x64_c2_bm_bist"), .PORT("A_BIST"))
  u_access_a_bist (.clock(A_BIST_CLK), .enable(A_BIST_MEN), .write(A_BIST_WEN), .read(A_BIST_REN));

bind RM_IHPSG13_1P_64x64_c2_bm_bist memory_access_counter #(.MACRO("RM_IHPSG13_1P_64x64_c2_bm_bist"), .PORT("A"))
  u_access_a (.clock(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist memory_access_counter #(.MACRO("RM_IHPSG13_1P_64x64_c2_bm_bist"), .PORT("A_BIST"))
  u_access_a_bist (.clock(A_BIST_CLK), .enable(A_BIST_MEN), .write(A_BIST_WEN), .read(A_BIST_REN));

bind RM_IHPSG13_2P_256x32_c2_bm_bist memory_access_counter #(.MACRO("RM_IHPSG13_2P_256x32_c2_bm_bist"), .PORT("A"))
  u_access_a (.clock(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist memory_access_counter #(.MACRO("RM_IHPSG13_2P_256x32_c2_bm_bist"), .PORT("B"))
  u_access_b (.clock(B_CLK), .enable(B_MEN), .write(B_WEN), .read(B_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist memory_access_counter #(.MACRO("RM_IHPSG13_2P_256x32_c2_bm_bist"), .PORT("A_BIST"))
  u_access_a_bist (.clock(A_BIST_CLK), .enable(A_BIST_MEN), .write(A_BIST_WEN), .read(A_BIST_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist memory_access_counter #(.MACRO("RM_IHPSG13_2P_256x32_c2_bm_bist"), .PORT("B_BIST"))
  u_access_b_bist (.clock(B_BIST_CLK), .enable(B_BIST_MEN), .write(B_BIST_WEN), .read(B_BIST_REN));
