// A unit's clock gate may stop an edge only where release 2.0's next state equals the present one. Every
// register group below must hold across each edge that follows a cycle with its enable low and its reset
// released. FROM_RESET 1 starts in reset. FROM_RESET 0 starts anywhere and leaves out the BIST start
// pulse and the queue's BIST engine and macro read registers, which keep a power-up state across closed
// gates where release 2.0 would leave it. rst_n clears that state.
module unit_gate_hold_check #(
  parameter FROM_RESET = 0
) (
  input clk,
  input rst_n
);

  wire         sched_en;
  wire         root_en;
  wire [142:0] sched_state;
  wire [12:0]  root_state;
  wire         rf_en;
  wire [152:0] rf_state;
  wire         que_en;
  wire         que_push;
  wire [38:0]  que_state;
  wire [46:0]  que_engine;
  wire [1:0]   que_read;
  wire         bist_en;
  wire [31:0]  bist_state;
  wire         bist_pulse;
  wire         bridge_en;
  wire [86:0]  bridge_state;
  wire         rdata_en;
  wire [31:0]  rdata_state;
  wire         core_rst_n;
  wire         bus_rst_n;

  unit_gate_hold_probe u_probe (
    .clk          (clk),
    .rst_n        (rst_n),
    .sched_en     (sched_en),
    .root_en      (root_en),
    .sched_state  (sched_state),
    .root_state   (root_state),
    .rf_en        (rf_en),
    .rf_state     (rf_state),
    .que_en       (que_en),
    .que_push     (que_push),
    .que_state    (que_state),
    .que_engine   (que_engine),
    .que_read     (que_read),
    .bist_en      (bist_en),
    .bist_state   (bist_state),
    .bist_pulse   (bist_pulse),
    .bridge_en    (bridge_en),
    .bridge_state (bridge_state),
    .rdata_en     (rdata_en),
    .rdata_state  (rdata_state),
    .core_rst_n   (core_rst_n),
    .bus_rst_n    (bus_rst_n)
  );

  reg          started = 1'b0;
  reg          reset_before;
  reg          port_reset_before;
  reg          hreset_before;
  reg          sched_en_before;
  reg          root_en_before;
  reg [142:0]  sched_before;
  reg [12:0]   root_before;
  reg          rf_en_before;
  reg [152:0]  rf_before;
  reg          que_en_before;
  reg [38:0]   que_before;
  reg [46:0]   engine_before;
  reg          bist_en_before;
  reg [31:0]   bist_before;
  reg          pulse_before;
  reg          bridge_en_before;
  reg [86:0]   bridge_before;
  reg          rdata_en_before;
  reg [31:0]   rdata_before;

  always @(posedge clk) begin
    started <= 1'b1;
    reset_before <= !core_rst_n;
    port_reset_before <= !rst_n;
    hreset_before <= !bus_rst_n;
    sched_en_before <= sched_en;
    root_en_before <= root_en;
    sched_before <= sched_state;
    root_before <= root_state;
    rf_en_before <= rf_en;
    rf_before <= rf_state;
    que_en_before <= que_en;
    que_before <= que_state;
    engine_before <= que_engine;
    bist_en_before <= bist_en;
    bist_before <= bist_state;
    pulse_before <= bist_pulse;
    bridge_en_before <= bridge_en;
    bridge_before <= bridge_state;
    rdata_en_before <= rdata_en;
    rdata_before <= rdata_state;
  end

  always @* begin
    if (FROM_RESET && !started) begin
      start_in_reset: assume (!rst_n && !bus_rst_n);
    end
  end

  always @* begin
    if (started && core_rst_n && !reset_before) begin
      if (!sched_en_before) begin
        scheduler_holds: assert (sched_state == sched_before);
      end
      if (!root_en_before) begin
        root_tails_hold: assert (root_state == root_before);
      end
      if (!rf_en_before) begin
        regfile_holds: assert (rf_state == rf_before);
      end
      if (!que_en_before) begin
        queue_holds: assert (que_state == que_before);
      end
      if (FROM_RESET && !que_en_before) begin
        queue_engine_holds: assert (que_engine == engine_before);
      end
      if (!bridge_en_before) begin
        bridge_holds: assert (bridge_state == bridge_before);
      end
    end
    if (started && rst_n && !port_reset_before && !bist_en_before) begin
      bist_holds: assert (bist_state == bist_before);
      if (FROM_RESET) begin
        bist_start_holds: assert (bist_pulse == pulse_before);
      end
    end
    if (started && bus_rst_n && !hreset_before && !rdata_en_before) begin
      read_data_holds: assert (rdata_state == rdata_before);
    end

    // the input register's own gate opens only with the unit's
    if (core_rst_n) begin
      push_opens_queue: assert (!que_push || que_en);
    end
    if (FROM_RESET && core_rst_n) begin
      read_opens_queue: assert (que_read == '0 || que_en);
    end
  end

endmodule
