module corr_partition (clk);
  input clk;
  RM_IHPSG13_2P_512x32_c2_bm_bist \u_history.u_macro_a.u_macro  (.A_CLK(clk), .B_CLK(clk), .A_BIST_CLK(clk), .B_BIST_CLK(clk));
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_replica.u_macro  (.A_CLK(clk), .A_BIST_CLK(clk));
endmodule
