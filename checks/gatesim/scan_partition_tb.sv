module scan_partition_tb;

  localparam int CHAINS = morwell_pkg::PART_CHAINS;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2.0) clk = ~clk;

  corr_partition dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .smp_valid  (1'b0),
    .smp_a      (24'h0),
    .smp_b      (24'h0),
    .pass_start (1'b0),
    .pass_shift (4'h0),
    .pass_busy  (),
    .met_valid  (),
    .met_quad   (),
    .met_data   (),
    .cxl_valid  (1'b0),
    .cxl_scale  (3'h0),
    .cfg_valid  (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (11'h0),
    .cfg_wdata  (32'h0),
    .cfg_ready  (),
    .cfg_rdata  (),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "scan_shift.svh"

endmodule
