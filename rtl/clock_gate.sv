module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // units drive test_en with scan_en or their reset, so that registers behind a gate also see
  // clock edges while reset is held and take their reset value whatever the gate's enable
  sg13g2_slgcp_1 u_icg (
    .CLK  (clk),
    .GATE (en),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
