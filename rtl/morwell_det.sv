module morwell_det
  import morwell_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  smp_valid,
  input  logic [31:0]           smp_data,
  output logic                  smp_ready,
  output logic                  rpt_valid,
  output logic [63:0]           rpt_data,
  input  logic                  rpt_ready,
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hsel,
  input  logic [15:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic [31:0]           hrdata,
  output logic                  hreadyout,
  output logic                  hresp,
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // clocks and resets
  logic                            port_rst_n;
  logic                            core_rst_n;
  logic                            core_down_hclk;
  logic                            core_busy_hclk;
  logic                            core_down_tck;
  logic                            hclk_up_clk;
  logic                            tck_up_clk;
  logic [PARTITIONS-1:0]           part_clk;
  logic                            dp_clk;
  logic                            core_clk;
  logic [PARTITIONS-1:0]           part_clk_en;
  logic                            dp_clk_en;
  logic                            sched_clk_en;
  logic                            rf_clk_en;
  logic                            que_clk_en;
  logic                            bist_clk_en;
  logic                            bridge_clk_en;
  logic                            bist_wake;

  // register access
  logic                            rf_start;
  logic                            rf_write;
  logic [15:2]                     rf_addr;
  logic [31:0]                     rf_wdata;
  logic                            rf_done;
  logic                            rf_error;
  logic [31:0]                     rf_rdata;
  logic                            rf_idle;
  logic                            rf_ready;

  // configuration and status
  logic                            cfg_load;
  logic [11:0]                     cfg_thresh_mult;
  logic [31:0]                     cfg_noise_init;
  logic [31:0]                     cfg_noise_floor;
  logic [3:0]                      cfg_noise_shift;
  logic [3:0]                      cfg_corr_shift;
  logic [15:0]                     cfg_time_win;
  logic [11:0]                     cfg_scale_win;
  logic                            st_load_active;
  logic                            st_holdoff;
  logic                            st_period_active;
  logic                            st_queue_empty;
  logic [31:0]                     st_set_count;
  logic [15:0]                     st_drop_count;
  logic [CONTEXTS-1:0]             st_ctx_valid;
  logic [SCALES*METRIC_BITS-1:0]   st_noise_est;

  // context readback and partition access
  logic                            ctxrd_req;
  logic [5:0]                      ctxrd_index;
  logic [2:0]                      ctxrd_word;
  logic                            ctxrd_ack;
  logic [31:0]                     ctxrd_data;
  logic                            pacc_req;
  logic                            pacc_write;
  logic                            pacc_all;
  logic [1:0]                      pacc_part;
  logic [10:0]                     pacc_addr;
  logic [31:0]                     pacc_wdata;
  logic                            pacc_ack;
  logic [31:0]                     pacc_rdata;

  // bist
  logic                            bist_req;
  logic                            bist_ack;
  logic                            bist_done;
  logic                            bist_running;
  logic [17:0]                     bist_fail_flags;
  logic                            bist_hold;
  logic                            bist_run;
  logic                            bist_start;
  logic                            core_soft_reset;
  logic                            dp_idle;
  logic [PARTITIONS-1:0]           part_bist_done;
  logic [3*PARTITIONS-1:0]         part_bist_fail;
  logic                            ctx_bist_done;
  logic [3:0]                      ctx_bist_fail;
  logic                            que_bist_done;
  logic [1:0]                      que_bist_fail;

  // sample sets and passes
  logic                            set_valid;
  logic [HYDROPHONES*24-1:0]       set_samples;
  logic                            set_take;
  logic                            pass_start;
  logic [3:0]                      pass_shift;
  logic                            cxl_valid;
  logic [2:0]                      cxl_scale;
  logic [PARTITIONS-1:0]           part_pass_busy;
  logic [PARTITIONS-1:0]           part_met_valid;
  logic [PARTITIONS-1:0]           part_met_quad;
  logic [PARTITIONS*128-1:0]       part_met_data;
  logic [PARTITIONS-1:0]           part_cfg_valid;
  logic                            part_cfg_write;
  logic [10:0]                     part_cfg_addr;
  logic [31:0]                     part_cfg_wdata;
  logic [PARTITIONS-1:0]           part_cfg_ready;
  logic [PARTITIONS*32-1:0]        part_cfg_rdata;

  // metrics, decision and reports
  logic                            sum_valid;
  logic                            sum_quad;
  logic [SCALES*METRIC_BITS-1:0]   sum_metrics;
  logic                            period_start;
  logic                            noise_update;
  logic                            noise_reload;
  logic                            thr_busy;
  logic                            sel_valid;
  logic                            sel_hit;
  logic [2:0]                      sel_scale;
  logic [METRIC_BITS-1:0]          sel_metric;
  logic                            det_valid;
  logic [2:0]                      det_pass;
  logic [2:0]                      det_scale;
  logic [METRIC_BITS-1:0]          det_metric;
  logic [31:0]                     det_time;
  logic                            interp_busy;
  logic                            interp_valid;
  logic [11:0]                     interp_scale;
  logic                            ctx_idle;
  logic                            rpt_push;
  logic [63:0]                     rpt_word;
  logic                            rpt_out_empty;

  // control
  top_clock_reset u_clock_reset (
    .clk             (clk),
    .hclk            (hclk),
    .tck             (tck),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .trst_n          (trst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .core_soft_reset (core_soft_reset),
    .bist_hold       (bist_hold),
    .part_clk_en     (part_clk_en),
    .dp_clk_en       (dp_clk_en),
    .unit_clk_en     ({bridge_clk_en, bist_clk_en, que_clk_en, rf_clk_en, sched_clk_en}),
    .set_wake        (set_valid),
    .bist_wake       (bist_wake),
    .port_rst_n      (port_rst_n),
    .core_rst_n      (core_rst_n),
    .core_down_hclk  (core_down_hclk),
    .core_busy_hclk  (core_busy_hclk),
    .core_down_tck   (core_down_tck),
    .hclk_up_clk     (hclk_up_clk),
    .tck_up_clk      (tck_up_clk),
    .core_clk        (core_clk),
    .part_clk        (part_clk),
    .dp_clk          (dp_clk)
  );

  top_ahb_bridge u_ahb_bridge (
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
    .scan_en        (scan_en),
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
    .scan_en          (scan_en),
    .bist_hold        (bist_hold),
    .rf_start         (rf_start),
    .rf_write         (rf_write),
    .rf_addr          (rf_addr),
    .rf_wdata         (rf_wdata),
    .rf_done          (rf_done),
    .rf_error         (rf_error),
    .rf_rdata         (rf_rdata),
    .cfg_load         (cfg_load),
    .cfg_thresh_mult  (cfg_thresh_mult),
    .cfg_noise_init   (cfg_noise_init),
    .cfg_noise_floor  (cfg_noise_floor),
    .cfg_noise_shift  (cfg_noise_shift),
    .cfg_corr_shift   (cfg_corr_shift),
    .cfg_time_win     (cfg_time_win),
    .cfg_scale_win    (cfg_scale_win),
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

  top_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .scan_en         (scan_en),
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
    .scan_en         (scan_en),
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

  // sample input on the running clock, sequencing below the core gate
  top_sample_input u_sample_input (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_ready   (smp_ready),
    .bist_hold   (bist_hold),
    .set_valid   (set_valid),
    .set_samples (set_samples),
    .set_take    (set_take)
  );

  top_scheduler u_scheduler (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .set_valid        (set_valid),
    .set_take         (set_take),
    .pass_start       (pass_start),
    .pass_shift       (pass_shift),
    .part_pass_busy   (part_pass_busy),
    .cxl_valid        (cxl_valid),
    .cxl_scale        (cxl_scale),
    .part_cfg_valid   (part_cfg_valid),
    .part_cfg_write   (part_cfg_write),
    .part_cfg_addr    (part_cfg_addr),
    .part_cfg_wdata   (part_cfg_wdata),
    .part_cfg_ready   (part_cfg_ready),
    .part_cfg_rdata   (part_cfg_rdata),
    .period_start     (period_start),
    .noise_update     (noise_update),
    .noise_reload     (noise_reload),
    .thr_busy         (thr_busy),
    .sel_valid        (sel_valid),
    .sel_hit          (sel_hit),
    .sel_scale        (sel_scale),
    .sel_metric       (sel_metric),
    .det_valid        (det_valid),
    .det_pass         (det_pass),
    .det_scale        (det_scale),
    .det_metric       (det_metric),
    .det_time         (det_time),
    .interp_busy      (interp_busy),
    .ctx_idle         (ctx_idle),
    .rpt_out_empty    (rpt_out_empty),
    .ctxrd_req        (ctxrd_req),
    .cfg_load         (cfg_load),
    .cfg_corr_shift   (cfg_corr_shift),
    .st_load_active   (st_load_active),
    .st_holdoff       (st_holdoff),
    .st_period_active (st_period_active),
    .st_set_count     (st_set_count),
    .pacc_req         (pacc_req),
    .pacc_write       (pacc_write),
    .pacc_all         (pacc_all),
    .pacc_part        (pacc_part),
    .pacc_addr        (pacc_addr),
    .pacc_wdata       (pacc_wdata),
    .pacc_ack         (pacc_ack),
    .pacc_rdata       (pacc_rdata),
    .bist_hold        (bist_hold),
    .bist_run         (bist_run),
    .dp_idle          (dp_idle),
    .part_clk_en      (part_clk_en),
    .dp_clk_en        (dp_clk_en),
    .sched_clk_en     (sched_clk_en)
  );

  top_report_queue u_report_queue (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rpt_push       (rpt_push),
    .rpt_word       (rpt_word),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_ready      (rpt_ready),
    .bist_hold      (bist_hold),
    .rpt_out_empty  (rpt_out_empty),
    .st_queue_empty (st_queue_empty),
    .st_drop_count  (st_drop_count),
    .bist_start     (bist_start),
    .que_bist_done  (que_bist_done),
    .que_bist_fail  (que_bist_fail),
    .que_clk_en     (que_clk_en)
  );

  // datapath on the gated clock
  top_metric_sum u_metric_sum (
    .clk            (dp_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .part_met_valid (part_met_valid),
    .part_met_quad  (part_met_quad),
    .part_met_data  (part_met_data),
    .sum_valid      (sum_valid),
    .sum_quad       (sum_quad),
    .sum_metrics    (sum_metrics)
  );

  top_threshold u_threshold (
    .clk             (dp_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sum_valid       (sum_valid),
    .sum_quad        (sum_quad),
    .sum_metrics     (sum_metrics),
    .period_start    (period_start),
    .noise_update    (noise_update),
    .noise_reload    (noise_reload),
    .cfg_thresh_mult (cfg_thresh_mult),
    .cfg_noise_init  (cfg_noise_init),
    .cfg_noise_floor (cfg_noise_floor),
    .cfg_noise_shift (cfg_noise_shift),
    .thr_busy        (thr_busy),
    .sel_valid       (sel_valid),
    .sel_hit         (sel_hit),
    .sel_scale       (sel_scale),
    .sel_metric      (sel_metric),
    .st_noise_est    (st_noise_est)
  );

  top_interp u_interp (
    .clk          (dp_clk),
    .rst_n        (core_rst_n),
    .det_valid    (det_valid),
    .det_scale    (det_scale),
    .sum_metrics  (sum_metrics),
    .interp_busy  (interp_busy),
    .interp_valid (interp_valid),
    .interp_scale (interp_scale)
  );

  top_context u_context (
    .clk           (dp_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .det_valid     (det_valid),
    .det_pass      (det_pass),
    .det_metric    (det_metric),
    .det_time      (det_time),
    .interp_valid  (interp_valid),
    .interp_scale  (interp_scale),
    .cfg_time_win  (cfg_time_win),
    .cfg_scale_win (cfg_scale_win),
    .ctx_idle      (ctx_idle),
    .rpt_push      (rpt_push),
    .rpt_word      (rpt_word),
    .st_ctx_valid  (st_ctx_valid),
    .ctxrd_req     (ctxrd_req),
    .ctxrd_index   (ctxrd_index),
    .ctxrd_word    (ctxrd_word),
    .ctxrd_ack     (ctxrd_ack),
    .ctxrd_data    (ctxrd_data),
    .bist_start    (bist_start),
    .ctx_bist_done (ctx_bist_done),
    .ctx_bist_fail (ctx_bist_fail)
  );

  // partitions: hydrophones 2p and 2p+1, scan chains 4p to 4p+3
  corr_partition u_part0 (
    .clk        (part_clk[0]),
    .rst_n      (core_rst_n),
    .smp_valid  (set_take),
    .smp_a      (set_samples[23:0]),
    .smp_b      (set_samples[47:24]),
    .pass_start (pass_start),
    .pass_shift (pass_shift),
    .pass_busy  (part_pass_busy[0]),
    .met_valid  (part_met_valid[0]),
    .met_quad   (part_met_quad[0]),
    .met_data   (part_met_data[127:0]),
    .cxl_valid  (cxl_valid),
    .cxl_scale  (cxl_scale),
    .cfg_valid  (part_cfg_valid[0]),
    .cfg_write  (part_cfg_write),
    .cfg_addr   (part_cfg_addr),
    .cfg_wdata  (part_cfg_wdata),
    .cfg_ready  (part_cfg_ready[0]),
    .cfg_rdata  (part_cfg_rdata[31:0]),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[0]),
    .bist_fail  (part_bist_fail[2:0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  corr_partition u_part1 (
    .clk        (part_clk[1]),
    .rst_n      (core_rst_n),
    .smp_valid  (set_take),
    .smp_a      (set_samples[71:48]),
    .smp_b      (set_samples[95:72]),
    .pass_start (pass_start),
    .pass_shift (pass_shift),
    .pass_busy  (part_pass_busy[1]),
    .met_valid  (part_met_valid[1]),
    .met_quad   (part_met_quad[1]),
    .met_data   (part_met_data[255:128]),
    .cxl_valid  (cxl_valid),
    .cxl_scale  (cxl_scale),
    .cfg_valid  (part_cfg_valid[1]),
    .cfg_write  (part_cfg_write),
    .cfg_addr   (part_cfg_addr),
    .cfg_wdata  (part_cfg_wdata),
    .cfg_ready  (part_cfg_ready[1]),
    .cfg_rdata  (part_cfg_rdata[63:32]),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[1]),
    .bist_fail  (part_bist_fail[5:3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  corr_partition u_part2 (
    .clk        (part_clk[2]),
    .rst_n      (core_rst_n),
    .smp_valid  (set_take),
    .smp_a      (set_samples[119:96]),
    .smp_b      (set_samples[143:120]),
    .pass_start (pass_start),
    .pass_shift (pass_shift),
    .pass_busy  (part_pass_busy[2]),
    .met_valid  (part_met_valid[2]),
    .met_quad   (part_met_quad[2]),
    .met_data   (part_met_data[383:256]),
    .cxl_valid  (cxl_valid),
    .cxl_scale  (cxl_scale),
    .cfg_valid  (part_cfg_valid[2]),
    .cfg_write  (part_cfg_write),
    .cfg_addr   (part_cfg_addr),
    .cfg_wdata  (part_cfg_wdata),
    .cfg_ready  (part_cfg_ready[2]),
    .cfg_rdata  (part_cfg_rdata[95:64]),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[2]),
    .bist_fail  (part_bist_fail[8:6]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  corr_partition u_part3 (
    .clk        (part_clk[3]),
    .rst_n      (core_rst_n),
    .smp_valid  (set_take),
    .smp_a      (set_samples[167:144]),
    .smp_b      (set_samples[191:168]),
    .pass_start (pass_start),
    .pass_shift (pass_shift),
    .pass_busy  (part_pass_busy[3]),
    .met_valid  (part_met_valid[3]),
    .met_quad   (part_met_quad[3]),
    .met_data   (part_met_data[511:384]),
    .cxl_valid  (cxl_valid),
    .cxl_scale  (cxl_scale),
    .cfg_valid  (part_cfg_valid[3]),
    .cfg_write  (part_cfg_write),
    .cfg_addr   (part_cfg_addr),
    .cfg_wdata  (part_cfg_wdata),
    .cfg_ready  (part_cfg_ready[3]),
    .cfg_rdata  (part_cfg_rdata[127:96]),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[3]),
    .bist_fail  (part_bist_fail[11:9]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[TOP_CHAINS-1:4*PARTITIONS] = '0;

endmodule
