module scan_top_tb;

  localparam int CHAINS = morwell_pkg::TOP_CHAINS;
  localparam real PERIOD = 40.0;

  // every domain shifts on one 25 MHz clock
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2.0) clk = ~clk;

  morwell_det dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .smp_valid (1'b0),
    .smp_data  (32'h0),
    .smp_ready (),
    .rpt_valid (),
    .rpt_data  (),
    .rpt_ready (1'b0),
    .hclk      (clk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .hwrite    (1'b0),
    .hready    (1'b1),
    .haddr     (16'h0),
    .htrans    (2'b00),
    .hsize     (3'h2),
    .hwdata    (32'h0),
    .hrdata    (),
    .hreadyout (),
    .hresp     (),
    .tck       (clk),
    .trst_n    (1'b1),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  `include "scan_shift.svh"

endmodule
