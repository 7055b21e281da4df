module bridge_probe
  import morwell_pkg::*;
(
  input  logic                          clk,
  input  logic                          hclk,
  input  logic                          rst_n,
  input  logic                          hresetn,
  input  logic                          bist_hold,
  input  logic                          core_soft_reset,
  input  logic                          hsel,
  input  logic [15:0]                   haddr,
  input  logic [1:0]                    htrans,
  input  logic                          hwrite,
  input  logic [2:0]                    hsize,
  input  logic [31:0]                   hwdata,
  input  logic                          hready,
  output logic [31:0]                   hrdata,
  output logic                          hreadyout,
  output logic                          hresp,
  output logic                          core_rst_n,
  output logic                          core_down_hclk,
  output logic                          core_busy_hclk,
  output logic                          rf_start,
  output logic                          rf_write,
  output logic [15:2]                   rf_addr,
  output logic [31:0]                   rf_wdata,
  output logic                          rf_done,
  output logic                          rf_error,
  output logic [31:0]                   rf_rdata,
  output logic                          ctxrd_req,
  input  logic                          ctxrd_ack,
  input  logic [31:0]                   ctxrd_data,
  output logic                          pacc_req,
  input  logic                          pacc_ack,
  input  logic [31:0]                   pacc_rdata,
  input  logic                          st_load_active,
  input  logic                          st_holdoff,
  input  logic                          st_period_active,
  input  logic                          st_queue_empty,
  input  logic [31:0]                   st_set_count,
  input  logic [15:0]                   st_drop_count,
  input  logic [CONTEXTS-1:0]           st_ctx_valid,
  input  logic [SCALES*METRIC_BITS-1:0] st_noise_est,
  output logic                          bridge_req,
  output logic                          bridge_ack,
  output logic                          bridge_req_clk,
  output logic                          bridge_up_clk,
  output logic                          bridge_ack_hclk,
  output logic [1:0]                    bridge_hstate,
  output logic [1:0]                    bridge_state,
  output logic [1:0]                    regfile_state
);

  logic        port_rst_n;
  logic        core_down_tck;
  logic        hclk_up_clk;
  logic        tck_up_clk;
  logic        rf_idle;
  logic        rf_ready;
  logic [5:0]  ctxrd_index;
  logic [2:0]  ctxrd_word;
  logic        pacc_write;
  logic        pacc_all;
  logic [1:0]  pacc_part;
  logic [10:0] pacc_addr;
  logic [31:0] pacc_wdata;

  logic        core_clk;
  logic        bridge_clk_en;
  logic        rf_clk_en;

  top_clock_reset u_clock_reset (
    .clk             (clk),
    .hclk            (hclk),
    .tck             (1'b0),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .trst_n          (1'b1),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .core_soft_reset (core_soft_reset),
    .bist_hold       (bist_hold),
    .part_clk_en     ('0),
    .dp_clk_en       (1'b0),
    .unit_clk_en     ({bridge_clk_en, 1'b0, 1'b0, rf_clk_en, 1'b0}),
    .set_wake        (1'b0),
    .bist_wake       (1'b0),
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

  top_ahb_bridge u_bridge (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .core_down_hclk (core_down_hclk),
    .core_busy_hclk (core_busy_hclk),
    .clk            (clk),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .hclk_up_clk    (hclk_up_clk),
    .bist_hold      (bist_hold),
    .rf_start       (rf_start),
    .rf_write       (rf_write),
    .rf_addr        (rf_addr),
    .rf_wdata       (rf_wdata),
    .rf_done        (rf_done),
    .rf_error       (rf_error),
    .rf_rdata       (rf_rdata),
    .rf_ready       (rf_ready),
    .rf_idle        (rf_idle),
    .bridge_clk_en  (bridge_clk_en)
  );

  top_regfile u_regfile (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
    .bist_hold        (bist_hold),
    .rf_start         (rf_start),
    .rf_write         (rf_write),
    .rf_addr          (rf_addr),
    .rf_wdata         (rf_wdata),
    .rf_done          (rf_done),
    .rf_error         (rf_error),
    .rf_rdata         (rf_rdata),
    .cfg_load         (),
    .cfg_thresh_mult  (),
    .cfg_noise_init   (),
    .cfg_noise_floor  (),
    .cfg_noise_shift  (),
    .cfg_corr_shift   (),
    .cfg_time_win     (),
    .cfg_scale_win    (),
    .st_load_active   (st_load_active),
    .st_holdoff       (st_holdoff),
    .st_period_active (st_period_active),
    .st_queue_empty   (st_queue_empty),
    .st_set_count     (st_set_count),
    .st_drop_count    (st_drop_count),
    .st_ctx_valid     (st_ctx_valid),
    .st_noise_est     (st_noise_est),
    .ctxrd_req        (ctxrd_req),
    .ctxrd_index      (ctxrd_index),
    .ctxrd_word       (ctxrd_word),
    .ctxrd_ack        (ctxrd_ack),
    .ctxrd_data       (ctxrd_data),
    .pacc_req         (pacc_req),
    .pacc_write       (pacc_write),
    .pacc_all         (pacc_all),
    .pacc_part        (pacc_part),
    .pacc_addr        (pacc_addr),
    .pacc_wdata       (pacc_wdata),
    .pacc_ack         (pacc_ack),
    .pacc_rdata       (pacc_rdata),
    .rf_ready         (rf_ready),
    .rf_clk_en        (rf_clk_en)
  );

  assign bridge_req = u_bridge.req;
  assign bridge_ack = u_bridge.ack;
  assign bridge_req_clk = u_bridge.req_clk;
  assign bridge_up_clk = hclk_up_clk;
  assign bridge_ack_hclk = u_bridge.ack_hclk;
  assign bridge_hstate = u_bridge.hstate;
  assign bridge_state = u_bridge.cstate;
  assign regfile_state = u_regfile.rstate;

endmodule
