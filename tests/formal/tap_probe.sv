module tap_probe (
  input  logic        clk,
  input  logic        tck,
  input  logic        rst_n,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  input  logic        dp_idle,
  input  logic        rf_idle,
  input  logic [3:0]  part_bist_done,
  input  logic [11:0] part_bist_fail,
  input  logic        ctx_bist_done,
  input  logic [3:0]  ctx_bist_fail,
  input  logic        que_bist_done,
  input  logic [1:0]  que_bist_fail,
  output logic        port_rst_n,
  output logic        core_rst_n,
  output logic        core_down_tck,
  output logic        bist_req,
  output logic        bist_ack,
  output logic        bist_accept
);

  logic        core_down_hclk;
  logic        core_busy_hclk;
  logic        hclk_up_clk;
  logic        tck_up_clk;
  logic        tdo;
  logic        bist_done;
  logic        bist_running;
  logic [17:0] bist_fail_flags;
  logic        bist_hold;
  logic        bist_run;
  logic        bist_start;
  logic        core_soft_reset;

  logic        core_clk;
  logic        bist_clk_en;
  logic        bist_wake;

  top_clock_reset u_clock_reset (
    .clk             (clk),
    .hclk            (1'b0),
    .tck             (tck),
    .rst_n           (rst_n),
    .hresetn         (1'b1),
    .trst_n          (trst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .core_soft_reset (core_soft_reset),
    .bist_hold       (bist_hold),
    .part_clk_en     ('0),
    .dp_clk_en       (1'b0),
    .unit_clk_en     ({1'b0, bist_clk_en, 1'b0, 1'b0, 1'b0}),
    .set_wake        (1'b0),
    .bist_wake       (bist_wake),
    .port_rst_n      (port_rst_n),
    .core_rst_n      (core_rst_n),
    .core_down_hclk  (core_down_hclk),
    .core_busy_hclk  (core_busy_hclk),
    .core_down_tck   (core_down_tck),
    .hclk_up_clk     (hclk_up_clk),
    .tck_up_clk      (tck_up_clk),
    .core_clk        (core_clk),
    .part_clk        (),
    .dp_clk          ()
  );

  top_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .scan_en         (1'b0),
    .core_down_tck   (core_down_tck),
    .bist_req        (bist_req),
    .bist_ack        (bist_ack),
    .bist_done       (bist_done),
    .bist_running    (bist_running),
    .bist_fail_flags (bist_fail_flags)
  );

  top_bist_ctrl u_bist_ctrl (
    .clk             (clk),
    .core_clk        (core_clk),
    .rst_n           (port_rst_n),
    .scan_en         (1'b0),
    .tck_up_clk      (tck_up_clk),
    .bist_req        (bist_req),
    .bist_ack        (bist_ack),
    .bist_done       (bist_done),
    .bist_running    (bist_running),
    .bist_fail_flags (bist_fail_flags),
    .bist_hold       (bist_hold),
    .bist_run        (bist_run),
    .bist_start      (bist_start),
    .dp_idle         (dp_idle),
    .rf_idle         (rf_idle),
    .part_bist_done  (part_bist_done),
    .part_bist_fail  (part_bist_fail),
    .ctx_bist_done   (ctx_bist_done),
    .ctx_bist_fail   (ctx_bist_fail),
    .que_bist_done   (que_bist_done),
    .que_bist_fail   (que_bist_fail),
    .core_soft_reset (core_soft_reset),
    .bist_clk_en     (bist_clk_en),
    .bist_wake       (bist_wake)
  );

  assign bist_accept = u_bist_ctrl.accept;

endmodule
