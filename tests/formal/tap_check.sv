module tap_check #(
  parameter CORE_RESET = 0,
  parameter REACH = 0
) (
  input         clk_step,
  input         tck_step,
  input         rst_n_next,
  input         trst_n_next,
  input         tms,
  input         tdi,
  input         dp_idle,
  input         rf_idle,
  input  [3:0]  part_bist_done,
  input  [11:0] part_bist_fail,
  input         ctx_bist_done,
  input  [3:0]  ctx_bist_fail,
  input         que_bist_done,
  input  [1:0]  que_bist_fail
);

  // Every register of the design starts from any value, and the clocks and resets are registers of
  // this harness on the solver's step, as in the bridge's proof.
  reg clk = 1'b0;
  reg tck = 1'b0;
  reg rst_n;
  reg trst_n;

  wire clk_rise = !clk && clk_step;
  wire tck_rise = !tck && tck_step;

  always @($global_clock) begin
    clk <= clk ^ clk_step;
    tck <= tck ^ tck_step;
    rst_n <= rst_n_next;
    trst_n <= trst_n_next;
  end

  // design
  wire port_rst_n;
  wire core_rst_n;
  wire core_down_tck;
  wire bist_req;
  wire bist_ack;
  wire bist_accept;

  tap_probe u_probe (
    .clk            (clk),
    .tck            (tck),
    .rst_n          (rst_n),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .dp_idle        (dp_idle),
    .rf_idle        (rf_idle),
    .part_bist_done (part_bist_done),
    .part_bist_fail (part_bist_fail),
    .ctx_bist_done  (ctx_bist_done),
    .ctx_bist_fail  (ctx_bist_fail),
    .que_bist_done  (que_bist_done),
    .que_bist_fail  (que_bist_fail),
    .port_rst_n     (port_rst_n),
    .core_rst_n     (core_rst_n),
    .core_down_tck  (core_down_tck),
    .bist_req       (bist_req),
    .bist_ack       (bist_ack),
    .bist_accept    (bist_accept)
  );

  // resets
  // Each reset, once asserted, is held for at least four rising edges of each clock, which the
  // specified 200 ns gives. Both are asserted at the start, and each is released at any time. Where
  // CORE_RESET is 0, rst_n is asserted again only while trst_n is asserted or together with it.
  reg [2:0] trst_clk_edges = 3'd0;
  reg [2:0] trst_tck_edges = 3'd0;
  reg [2:0] core_reset_clk_edges = 3'd0;
  reg [2:0] core_reset_tck_edges = 3'd0;
  reg       started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    if (trst_n) begin
      trst_clk_edges <= 3'd0;
      trst_tck_edges <= 3'd0;
    end else begin
      if (clk_rise && trst_clk_edges != 3'd7) trst_clk_edges <= trst_clk_edges + 3'd1;
      if (tck_rise && trst_tck_edges != 3'd7) trst_tck_edges <= trst_tck_edges + 3'd1;
    end
    if (rst_n) begin
      core_reset_clk_edges <= 3'd0;
      core_reset_tck_edges <= 3'd0;
    end else begin
      if (clk_rise && core_reset_clk_edges != 3'd7) core_reset_clk_edges <= core_reset_clk_edges + 3'd1;
      if (tck_rise && core_reset_tck_edges != 3'd7) core_reset_tck_edges <= core_reset_tck_edges + 3'd1;
    end
  end

  always @* begin
    if (!started) begin
      assume (!trst_n && !rst_n);
    end
    if (!trst_n && (trst_clk_edges < 3'd4 || trst_tck_edges < 3'd4)) begin
      assume (!trst_n_next);
    end
    if (!rst_n && (core_reset_clk_edges < 3'd4 || core_reset_tck_edges < 3'd4)) begin
      assume (!rst_n_next);
    end
    if (CORE_RESET == 0 && rst_n && !rst_n_next) begin
      assume (!trst_n_next);
    end
  end

  // requests raised while the core was in reset
  // A request is marked when the core is in reset at the tck edge that raises it. The mark follows
  // the request through copies of the request synchronizer's two stages in clk.
  reg reset_at_tck_edge = 1'b0;
  reg req_before = 1'b0;
  reg req_marked = 1'b0;
  reg mark_stage = 1'b0;
  reg mark_clk = 1'b0;

  wire mark_now = (bist_req && !req_before) ? reset_at_tck_edge : req_marked;

  always @($global_clock) begin
    req_before <= bist_req;
    req_marked <= mark_now;
    if (tck_rise) begin
      reset_at_tck_edge <= !core_rst_n;
    end
    if (!port_rst_n) begin
      mark_stage <= 1'b0;
      mark_clk <= 1'b0;
    end else if (clk_rise) begin
      mark_stage <= bist_req && mark_now;
      mark_clk <= mark_stage;
    end
  end

  always @* begin
    no_accept_in_reset: assert (port_rst_n || !bist_accept);
    if (started && clk_rise) begin
      no_accept_from_reset: assert (!bist_accept || !mark_clk);
    end
  end

  // reachability of a bist start after both resets
  always @* begin
    if (REACH && started && clk_rise && rst_n && trst_n) begin
      start_after_resets: cover (bist_accept);
    end
  end

endmodule
