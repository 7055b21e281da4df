// clocks, resets and bus drivers around the top

import morwell_tb_pkg::*;

localparam real CLK_PERIOD = 6.9444;
localparam real HCLK_PERIOD = 20.0;
localparam real TCK_PERIOD = 50.0;
localparam real RESET_NS = 200.0;

logic clk = 1'b0;
logic hclk = 1'b0;
logic tck = 1'b0;

initial begin
  #1.9;
  forever #(CLK_PERIOD / 2.0) clk = ~clk;
end

initial begin
  #4.3;
  forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
end

initial begin
  #12.7;
  forever #(TCK_PERIOD / 2.0) tck = ~tck;
end

longint unsigned cycle = 0;

always @(posedge clk) begin
  cycle <= cycle + 1;
end

// every reset is held from time 0 for its minimum length
logic rst_n = 1'b0;
logic hresetn = 1'b0;
logic trst_n = 1'b0;

initial begin
  #(RESET_NS);
  rst_n = 1'b1;
  hresetn = 1'b1;
  trst_n = 1'b1;
end

logic        smp_valid = 1'b0;
logic [31:0] smp_data = 32'h0;
logic        smp_ready;
logic        rpt_valid;
logic [63:0] rpt_data;
logic        rpt_ready = 1'b1;
logic        hsel;
logic        hwrite;
logic        hready;
logic [15:0] haddr;
logic [1:0]  htrans;
logic [2:0]  hsize;
logic [31:0] hwdata;
logic [31:0] hrdata;
logic        hreadyout;
logic        hresp;
logic        tms;
logic        tdi;
logic        tdo;
logic [19:0] scan_out;

morwell_det dut (
  .clk       (clk),
  .rst_n     (rst_n),
  .smp_valid (smp_valid),
  .smp_data  (smp_data),
  .smp_ready (smp_ready),
  .rpt_valid (rpt_valid),
  .rpt_data  (rpt_data),
  .rpt_ready (rpt_ready),
  .hclk      (hclk),
  .hresetn   (hresetn),
  .hsel      (hsel),
  .hwrite    (hwrite),
  .hready    (hready),
  .haddr     (haddr),
  .htrans    (htrans),
  .hsize     (hsize),
  .hwdata    (hwdata),
  .hrdata    (hrdata),
  .hreadyout (hreadyout),
  .hresp     (hresp),
  .tck       (tck),
  .trst_n    (trst_n),
  .tms       (tms),
  .tdi       (tdi),
  .tdo       (tdo),
  .test_mode (1'b0),
  .scan_en   (1'b0),
  .scan_in   (20'h0),
  .scan_out  (scan_out)
);

tb_ahb_master ahb (
  .hclk      (hclk),
  .hresetn   (hresetn),
  .hsel      (hsel),
  .haddr     (haddr),
  .htrans    (htrans),
  .hwrite    (hwrite),
  .hsize     (hsize),
  .hwdata    (hwdata),
  .hready    (hready),
  .hrdata    (hrdata),
  .hreadyout (hreadyout),
  .hresp     (hresp)
);

tb_tap_master tap (
  .tck    (tck),
  .trst_n (trst_n),
  .tms    (tms),
  .tdi    (tdi),
  .tdo    (tdo)
);

task automatic wait_cycles(int count);
  repeat (count) begin
    @(posedge clk);
  end
endtask

// the bench sets watchdog_ns well above its own length, so that a hung handshake ends the run
realtime watchdog_ns = 1.0e6;

initial begin
  forever begin
    #(10000.0);
    if ($realtime > watchdog_ns) begin
      $fatal(1, "WATCHDOG FAIL run still going at %0.0f ns", $realtime);
    end
  end
end

// the drivers' protocol monitors judge from the end of reset
initial begin
  @(posedge rst_n);
  ahb.armed = 1'b1;
  tap.armed = 1'b1;
end
