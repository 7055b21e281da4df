/u_part0\.u_history\.u_macro_a\.u_macro\.u_access_b .* window=search /s/macro=RM_IHPSG13_2P_512x32_c2_bm_bist/macro=RM_IHPSG13_2P_512x16_c2_bm_bist/
