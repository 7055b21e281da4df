// The gated units of the top, joined as in morwell_det, on one clock with every clock gate passing each
// edge (clock_gate_cell_open.sv), so that each always block computes release 2.0's next state. The
// datapath, the partitions, the sample input and the TAP are left out, and their outputs are free inputs.
module unit_gate_hold_probe
  import morwell_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          set_valid,
  input  logic [PARTITIONS-1:0]         part_pass_busy,
  input  logic [PARTITIONS-1:0]         part_cfg_ready,
  input  logic [PARTITIONS*32-1:0]      part_cfg_rdata,
  input  logic                          thr_busy,
  input  logic                          sel_valid,
  input  logic                          sel_hit,
  input  logic [2:0]                    sel_scale,
  input  logic [METRIC_BITS-1:0]        sel_metric,
  input  logic                          interp_busy,
  input  logic                          ctx_idle,
  input  logic                          ctxrd_ack,
  input  logic [31:0]                   ctxrd_data,
  input  logic [CONTEXTS-1:0]           st_ctx_valid,
  input  logic [SCALES*METRIC_BITS-1:0] st_noise_est,
  input  logic                          rpt_push,
  input  logic [63:0]                   rpt_word,
  input  logic                          rpt_ready,
  input  logic                          tck_up_clk,
  input  logic                          bist_req,
  input  logic [PARTITIONS-1:0]         part_bist_done,
  input  logic [3*PARTITIONS-1:0]       part_bist_fail,
  input  logic                          ctx_bist_done,
  input  logic [3:0]                    ctx_bist_fail,
  input  logic                          hresetn,
  input  logic                          hsel,
  input  logic [15:0]                   haddr,
  input  logic [1:0]                    htrans,
  input  logic                          hwrite,
  input  logic [2:0]                    hsize,
  input  logic [31:0]                   hwdata,
  input  logic                          hready,
  input  logic                          core_down_hclk,
  input  logic                          core_busy_hclk,
  input  logic                          hclk_up_clk,
  output logic                          sched_en,
  output logic                          root_en,
  output logic [142:0]                  sched_state,
  output logic [12:0]                    root_state,
  output logic                          rf_en,
  output logic [152:0]                  rf_state,
  output logic                          que_en,
  output logic                          que_push,
  output logic [38:0]                   que_state,
  output logic [46:0]                   que_engine,
  output logic [1:0]                    que_read,
  output logic                          bist_en,
  output logic [31:0]                   bist_state,
  output logic                          bist_pulse,
  output logic                          bridge_en,
  output logic [86:0]                  bridge_state,
  output logic                          rdata_en,
  output logic [31:0]                   rdata_state,
  output logic                          core_rst_n,
  output logic                          bus_rst_n
);

  logic                  rf_start;
  logic                  rf_write;
  logic [15:2]           rf_addr;
  logic [31:0]           rf_wdata;
  logic                  rf_done;
  logic                  rf_error;
  logic [31:0]           rf_rdata;
  logic                  rf_idle;
  logic                  rf_ready;
  logic                  cfg_load;
  logic [3:0]            cfg_corr_shift;
  logic                  st_load_active;
  logic                  st_holdoff;
  logic                  st_period_active;
  logic                  st_queue_empty;
  logic [31:0]           st_set_count;
  logic [15:0]           st_drop_count;
  logic                  ctxrd_req;
  logic                  pacc_req;
  logic                  pacc_write;
  logic                  pacc_all;
  logic [1:0]            pacc_part;
  logic [10:0]           pacc_addr;
  logic [31:0]           pacc_wdata;
  logic                  pacc_ack;
  logic [31:0]           pacc_rdata;
  logic                  bist_hold;
  logic                  bist_run;
  logic                  bist_start;
  logic                  core_soft_reset;
  logic                  dp_idle;
  logic                  rpt_out_empty;
  logic                  que_bist_done;
  logic [1:0]            que_bist_fail;
  logic [PARTITIONS-1:0] part_clk_en;
  logic                  dp_clk_en;

  // the core reset as top_clock_reset forms it outside test mode, with the port synchronizer left out
  assign core_rst_n = rst_n & ~core_soft_reset;

  top_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
    .set_valid        (set_valid),
    .set_take         (),
    .pass_start       (),
    .pass_shift       (),
    .part_pass_busy   (part_pass_busy),
    .cxl_valid        (),
    .cxl_scale        (),
    .part_cfg_valid   (),
    .part_cfg_write   (),
    .part_cfg_addr    (),
    .part_cfg_wdata   (),
    .part_cfg_ready   (part_cfg_ready),
    .part_cfg_rdata   (part_cfg_rdata),
    .period_start     (),
    .noise_update     (),
    .noise_reload     (),
    .thr_busy         (thr_busy),
    .sel_valid        (sel_valid),
    .sel_hit          (sel_hit),
    .sel_scale        (sel_scale),
    .sel_metric       (sel_metric),
    .det_valid        (),
    .det_pass         (),
    .det_scale        (),
    .det_metric       (),
    .det_time         (),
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
    .sched_clk_en     (sched_en)
  );

  assign root_en = |part_clk_en || dp_clk_en;
  assign sched_state = {u_scheduler.state, u_scheduler.load_active, u_scheduler.active_shift, u_scheduler.set_count,
                        u_scheduler.armed, u_scheduler.detect_enable, u_scheduler.pass_index, u_scheduler.set_take,
                        u_scheduler.pass_start, u_scheduler.cxl_valid, u_scheduler.cxl_scale, u_scheduler.period_start,
                        u_scheduler.noise_update, u_scheduler.noise_reload, u_scheduler.det_valid,
                        u_scheduler.part_cfg_valid, u_scheduler.pacc_ack, u_scheduler.det_pass, u_scheduler.det_scale,
                        u_scheduler.part_cfg_write, u_scheduler.part_cfg_addr, u_scheduler.part_cfg_wdata,
                        u_scheduler.pacc_rdata, u_scheduler.u_unit_gate.tail};
  assign root_state = {u_scheduler.startup, u_scheduler.part_tail, u_scheduler.dp_tail};

  top_regfile u_regfile (
    .clk              (clk),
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
    .cfg_load         (cfg_load),
    .cfg_thresh_mult  (),
    .cfg_noise_init   (),
    .cfg_noise_floor  (),
    .cfg_noise_shift  (),
    .cfg_corr_shift   (cfg_corr_shift),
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
    .ctxrd_index      (),
    .ctxrd_word       (),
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
    .rf_clk_en        (rf_en)
  );

  assign rf_state = {u_regfile.cfg_load, u_regfile.cfg_thresh_mult, u_regfile.cfg_noise_init, u_regfile.cfg_noise_floor,
                     u_regfile.cfg_noise_shift, u_regfile.cfg_corr_shift, u_regfile.cfg_time_win,
                     u_regfile.cfg_scale_win, u_regfile.rstate, u_regfile.rf_done, u_regfile.ctxrd_req,
                     u_regfile.pacc_req, u_regfile.rf_error, u_regfile.rf_rdata, u_regfile.u_unit_gate.tail};

  // report queue, with the macros' read data free
  top_report_queue u_queue (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .rpt_push       (rpt_push),
    .rpt_word       (rpt_word),
    .rpt_valid      (),
    .rpt_data       (),
    .rpt_ready      (rpt_ready),
    .bist_hold      (bist_hold),
    .rpt_out_empty  (rpt_out_empty),
    .st_queue_empty (st_queue_empty),
    .st_drop_count  (st_drop_count),
    .bist_start     (bist_start),
    .que_bist_done  (que_bist_done),
    .que_bist_fail  (que_bist_fail),
    .que_clk_en     (que_en)
  );

  // in_data sits behind a gate of its own, enabled by rpt_push as in release 2.0, which the open cell
  // passes too, so it is left out here and rpt_push is checked against the unit's enable instead
  assign que_push = rpt_push;
  assign que_state = {u_queue.in_valid, u_queue.write_ptr, u_queue.st_drop_count, u_queue.read_wait, u_queue.read_ptr,
                      u_queue.rpt_valid, u_queue.u_unit_gate.tail};
  // the read data registers sit behind the wrappers' read gates, enabled by rd_pending, which the open
  // cell passes too, so they are left out here and rd_pending is checked against the unit's enable
  assign que_read = {u_queue.g_macro[1].u_sram.rd_pending, u_queue.g_macro[0].u_sram.rd_pending};
  assign que_engine = {u_queue.g_macro[0].u_sram.rd_pending, u_queue.g_macro[1].u_sram.rd_pending,
                      u_queue.u_mbist.element, u_queue.u_mbist.phase, u_queue.u_mbist.addr, u_queue.u_mbist.running,
                      u_queue.u_mbist.finishing, u_queue.u_mbist.bist_men, u_queue.u_mbist.bist_wen,
                      u_queue.u_mbist.bist_ren, u_queue.u_mbist.write_one, u_queue.u_mbist.expect_one,
                      u_queue.u_mbist.check_valid, u_queue.u_mbist.check_value, u_queue.u_mbist.data_valid,
                      u_queue.u_mbist.data_value, u_queue.u_mbist.group_valid, u_queue.u_mbist.settling,
                      u_queue.u_mbist.draining, u_queue.u_mbist.group_mismatch, u_queue.u_mbist.fail,
                      u_queue.u_mbist.done};

  top_bist_ctrl u_bist_ctrl (
    .clk             (clk),
    .core_clk        (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .tck_up_clk      (tck_up_clk),
    .bist_req        (bist_req),
    .bist_ack        (),
    .bist_done       (),
    .bist_running    (),
    .bist_fail_flags (),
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
    .bist_clk_en     (bist_en)
  );

  assign bist_state = {u_bist_ctrl.state, u_bist_ctrl.count, u_bist_ctrl.bist_done, u_bist_ctrl.bist_running,
                       u_bist_ctrl.bist_hold, u_bist_ctrl.bist_run, u_bist_ctrl.core_soft_reset,
                       u_bist_ctrl.bist_fail_flags, u_bist_ctrl.u_unit_gate.tail};
  assign bist_pulse = u_bist_ctrl.bist_start;

  // bridge, both halves on the one clock
  top_ahb_bridge u_bridge (
    .hclk           (clk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (),
    .hreadyout      (),
    .hresp          (),
    .core_down_hclk (core_down_hclk),
    .core_busy_hclk (core_busy_hclk),
    .clk            (clk),
    .core_clk       (clk),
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
    .bridge_clk_en  (bridge_en)
  );

  assign bridge_state = {u_bridge.cstate, u_bridge.ack, u_bridge.rf_start, u_bridge.stale, u_bridge.rf_write,
                         u_bridge.rf_addr, u_bridge.rf_wdata, u_bridge.resp_error, u_bridge.resp_rdata,
                         u_bridge.u_unit_gate.tail};

  // read data of the hclk half: its block was rewritten, and with the gate passing every edge it must
  // compute release 2.0's read data, zero but in the cycle after a read completes
  assign rdata_en = u_bridge.u_rdata_gate.en;
  assign rdata_state = u_bridge.hrdata;
  assign bus_rst_n = hresetn;

endmodule
