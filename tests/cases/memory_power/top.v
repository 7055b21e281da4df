module morwell_det (clk);
  input clk;
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_context.g_macro[0].u_sram.u_macro  (.A_CLK(clk), .A_BIST_CLK(clk));
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_report_queue.g_macro[0].u_sram.u_macro  (.A_CLK(clk), .B_CLK(clk), .A_BIST_CLK(clk), .B_BIST_CLK(clk));
  corr_partition u_part0 (.clk(clk));
endmodule
