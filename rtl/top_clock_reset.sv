module top_clock_reset
  import morwell_pkg::*;
(
  input  logic                  clk,
  input  logic                  hclk,
  input  logic                  tck,
  input  logic                  rst_n,
  input  logic                  hresetn,
  input  logic                  trst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  core_soft_reset,
  input  logic                  bist_hold,
  input  logic [PARTITIONS-1:0] part_clk_en,
  input  logic                  dp_clk_en,
  input  logic [CORE_UNITS-1:0] unit_clk_en,
  output logic                  port_rst_n,
  output logic                  core_rst_n,
  output logic                  core_down_hclk,
  output logic                  core_busy_hclk,
  output logic                  core_down_tck,
  output logic                  hclk_up_clk,
  output logic                  tck_up_clk,
  output logic                  core_clk,
  output logic [PARTITIONS-1:0] part_clk,
  output logic                  dp_clk
);

  logic core_down;
  logic core_busy;
  logic hclk_up;
  logic tck_up;

  // resets
  reset_sync u_port_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  // the bist soft reset is a register in clk and joins the port reset behind its synchronizer, so the core
  // reset falls with rst_n and never waits for a clk edge. It is blocked in test mode so that scan cannot
  // reset the core.
  assign core_rst_n = port_rst_n & (test_mode | ~core_soft_reset);

  // core state, registered before it leaves clk
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_down <= 1'b1;
      core_busy <= 1'b1;
    end else begin
      core_down <= 1'b0;
      core_busy <= bist_hold;
    end
  end

  // core state into hclk and tck. The copies carry it inverted, so that their reset value reads the core
  // as down and busy: after hresetn or trst_n, whatever the order of the releases, the bridge takes no
  // transfer and the TAP raises no BIST request until the core's true state has crossed.
  logic core_up_hclk;
  logic core_free_hclk;
  logic core_up_tck;

  sync_bit u_core_down_hclk (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (~core_down),
    .q     (core_up_hclk)
  );

  sync_bit u_core_busy_hclk (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (~core_busy),
    .q     (core_free_hclk)
  );

  sync_bit u_core_down_tck (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (~core_down),
    .q     (core_up_tck)
  );

  assign core_down_hclk = ~core_up_hclk;
  assign core_busy_hclk = ~core_free_hclk;
  assign core_down_tck = ~core_up_tck;

  // hclk and tck reset state into clk
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hclk_up <= 1'b0;
    end else begin
      hclk_up <= 1'b1;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tck_up <= 1'b0;
    end else begin
      tck_up <= 1'b1;
    end
  end

  sync_bit u_hclk_up_clk (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (hclk_up),
    .q     (hclk_up_clk)
  );

  sync_bit u_tck_up_clk (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     (tck_up),
    .q     (tck_up_clk)
  );

  // The core gate stops the whole core tree at idle. It is open whenever a gate below it is, and
  // while the core reset is held.
  clock_gate u_core_gate (
    .clk     (clk),
    .en      (|part_clk_en || dp_clk_en || |unit_clk_en),
    .test_en (scan_en || !core_rst_n),
    .gclk    (core_clk)
  );

  // partition and datapath gates below it
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part_gate
    clock_gate u_gate (
      .clk     (core_clk),
      .en      (part_clk_en[p]),
      .test_en (scan_en),
      .gclk    (part_clk[p])
    );
  end

  clock_gate u_dp_gate (
    .clk     (core_clk),
    .en      (dp_clk_en),
    .test_en (scan_en),
    .gclk    (dp_clk)
  );

endmodule
