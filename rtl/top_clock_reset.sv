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
  input  logic                  set_wake,
  input  logic                  bist_wake,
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

  // The gates below sit near the clock's entry and see an early clock, so every enable and reset term
  // that reaches them comes from a register beside the gate. Each enable register loads the next
  // cycle's enable as its own present enable together with the enables of the units that feed its
  // causes, because those causes change only at an edge that one of these gates passes. The registers
  // are open while reset is held.
  localparam int SCHED_UNIT = 0;
  localparam int RF_UNIT = 1;
  localparam int BIST_UNIT = 3;
  localparam int BRIDGE_UNIT = 4;

  logic                  gate_rst_n;
  logic [PARTITIONS-1:0] part_gate_en;
  logic [PARTITIONS-1:0] part_gate_next;
  logic                  dp_gate_en;
  logic                  dp_gate_next;
  logic                  core_gate_en;
  logic                  core_gate_next;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      part_gate_next[p] = part_clk_en[p] || unit_clk_en[SCHED_UNIT] || unit_clk_en[BIST_UNIT];
    end
  end

  assign dp_gate_next = dp_clk_en || |unit_clk_en;
  assign core_gate_next = |part_clk_en || dp_clk_en || |unit_clk_en;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gate_rst_n <= 1'b0;
      part_gate_en <= '1;
      dp_gate_en <= 1'b1;
      core_gate_en <= 1'b1;
    end else begin
      gate_rst_n <= 1'b1;
      part_gate_en <= part_gate_next;
      dp_gate_en <= dp_gate_next;
      core_gate_en <= core_gate_next;
    end
  end

  // The core gate stops the whole core tree at idle. Events that the running clock takes (a full
  // sample set, a TAP request past its synchronizer) open it in the same cycle, straight from those
  // registers. The bus units' own enables join them, so that the bridge and the register file take a
  // state that they hold from power-up, or that a stray start opens, at the first edge.
  clock_gate u_core_gate (
    .clk     (clk),
    .en      (core_gate_en || set_wake || bist_wake || unit_clk_en[BRIDGE_UNIT] || unit_clk_en[RF_UNIT]),
    .test_en (scan_en || !gate_rst_n),
    .gclk    (core_clk)
  );

  // partition and datapath gates below it
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part_gate
    clock_gate u_gate (
      .clk     (core_clk),
      .en      (part_gate_en[p]),
      .test_en (scan_en),
      .gclk    (part_clk[p])
    );
  end

  clock_gate u_dp_gate (
    .clk     (core_clk),
    .en      (dp_gate_en),
    .test_en (scan_en),
    .gclk    (dp_clk)
  );

endmodule
