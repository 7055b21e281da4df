module top_scheduler
  import morwell_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            set_valid,
  output logic                            set_take,
  output logic                            pass_start,
  output logic [3:0]                      pass_shift,
  input  logic [PARTITIONS-1:0]           part_pass_busy,
  output logic                            cxl_valid,
  output logic [2:0]                      cxl_scale,
  output logic [PARTITIONS-1:0]           part_cfg_valid,
  output logic                            part_cfg_write,
  output logic [10:0]                     part_cfg_addr,
  output logic [31:0]                     part_cfg_wdata,
  input  logic [PARTITIONS-1:0]           part_cfg_ready,
  input  logic [PARTITIONS*32-1:0]        part_cfg_rdata,
  output logic                            period_start,
  output logic                            noise_update,
  output logic                            noise_reload,
  input  logic                            thr_busy,
  input  logic                            sel_valid,
  input  logic                            sel_hit,
  input  logic [2:0]                      sel_scale,
  input  logic [METRIC_BITS-1:0]          sel_metric,
  output logic                            det_valid,
  output logic [2:0]                      det_pass,
  output logic [2:0]                      det_scale,
  output logic [METRIC_BITS-1:0]          det_metric,
  output logic [31:0]                     det_time,
  input  logic                            interp_busy,
  input  logic                            ctx_idle,
  input  logic                            rpt_out_empty,
  input  logic                            ctxrd_req,
  input  logic                            cfg_load,
  input  logic [3:0]                      cfg_corr_shift,
  output logic                            st_load_active,
  output logic                            st_holdoff,
  output logic                            st_period_active,
  output logic [31:0]                     st_set_count,
  input  logic                            pacc_req,
  input  logic                            pacc_write,
  input  logic                            pacc_all,
  input  logic [1:0]                      pacc_part,
  input  logic [10:0]                     pacc_addr,
  input  logic [31:0]                     pacc_wdata,
  output logic                            pacc_ack,
  output logic [31:0]                     pacc_rdata,
  input  logic                            bist_hold,
  input  logic                            bist_run,
  output logic                            dp_idle,
  output logic [PARTITIONS-1:0]           part_clk_en,
  output logic                            dp_clk_en,
  output logic                            sched_clk_en
);

  localparam logic [3:0] CORR_SHIFT_RESET = 4'd12;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    WRITE,
    SEARCH
  } state_t;

  state_t      state;
  logic        load_active;
  logic [3:0]  active_shift;
  logic [31:0] set_count;
  logic        armed;
  logic        detect_enable;
  logic [2:0]  pass_index;

  logic        parts_idle;
  logic        thr_free;
  logic        load_change;
  logic        access_go;
  logic        period_go;
  logic        decide;
  logic        detected;
  logic        cancel;
  logic [PARTITIONS-1:0] cfg_left;

  assign parts_idle = ~|part_pass_busy;

  // between periods: LOAD first, then register accesses, then the next set. A LOAD change waits for the
  // threshold unit, whose estimate update starts the cycle after noise_update. A new period need not
  // wait, because the threshold unit holds its multiply until the update is done.
  assign thr_free = !thr_busy && !noise_update && !noise_reload;
  assign load_change = (state == IDLE) && (cfg_load != load_active) && thr_free;
  assign access_go = (state == IDLE) && !load_change && pacc_req && !pacc_ack && parts_idle;
  assign period_go = (state == IDLE) && !load_change && !access_go && !(pacc_req && !pacc_ack)
                     && set_valid && !bist_hold && parts_idle && !noise_reload;

  // decision register: the selected scale goes straight to the partitions
  assign decide = (state == SEARCH) && sel_valid;
  assign detected = sel_hit && detect_enable;
  assign cancel = decide && detected && (pass_index < 3'(MAX_CANCEL));

  assign cfg_left = part_cfg_valid & ~part_cfg_ready;

  // unit clock: open while the sequencer is busy, has a decision to take or a pulse to drop
  logic sched_clk;
  logic sched_cause;

  assign sched_cause = (state != IDLE) || load_change || access_go || period_go || part_cfg_valid != '0
                       || set_take || pass_start || cxl_valid || period_start || noise_update || noise_reload
                       || det_valid || pacc_ack;

  unit_clock_gate u_unit_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .cause     (sched_cause),
    .hold_open (bist_hold),
    .en        (sched_clk_en),
    .gclk      (sched_clk)
  );

  always_ff @(posedge sched_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      load_active <= 1'b0;
      active_shift <= CORR_SHIFT_RESET;
      set_count <= '0;
      armed <= 1'b0;
      detect_enable <= 1'b0;
      pass_index <= '0;
      set_take <= 1'b0;
      pass_start <= 1'b0;
      cxl_valid <= 1'b0;
      cxl_scale <= '0;
      period_start <= 1'b0;
      noise_update <= 1'b0;
      noise_reload <= 1'b0;
      det_valid <= 1'b0;
      part_cfg_valid <= '0;
      pacc_ack <= 1'b0;
    end else begin
      set_take <= 1'b0;
      pass_start <= 1'b0;
      cxl_valid <= 1'b0;
      period_start <= 1'b0;
      noise_update <= 1'b0;
      noise_reload <= 1'b0;
      det_valid <= 1'b0;
      pacc_ack <= 1'b0;

      // LOAD release restarts the estimates and takes the new shift
      if (load_change) begin
        load_active <= cfg_load;
        if (!cfg_load) begin
          noise_reload <= 1'b1;
          active_shift <= cfg_corr_shift;
        end
      end

      case (state)
        IDLE: begin
          if (access_go) begin
            state <= ACCESS;
            part_cfg_valid <= pacc_all ? '1 : (PARTITIONS'(1) << pacc_part);
          end else if (period_go) begin
            state <= WRITE;
            set_take <= 1'b1;
          end
        end
        ACCESS: begin
          part_cfg_valid <= cfg_left;
          if (cfg_left == '0) begin
            pacc_ack <= 1'b1;
            state <= IDLE;
          end
        end
        WRITE: begin
          set_count <= set_count + 32'd1;
          if (set_count == 32'd511) begin
            armed <= 1'b1;
          end
          detect_enable <= (armed || set_count == 32'd511) && !load_active;
          pass_index <= '0;
          if (load_active) begin
            state <= IDLE;
          end else begin
            state <= SEARCH;
            pass_start <= 1'b1;
            period_start <= 1'b1;
          end
        end
        default: begin
          if (decide) begin
            det_valid <= detected;
            noise_update <= (pass_index == '0) && detect_enable;
            if (cancel) begin
              cxl_valid <= 1'b1;
              cxl_scale <= sel_scale;
              pass_index <= pass_index + 3'd1;
            end else begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // detection record. The metric holds in top_threshold until the next pass's beats, and the set
  // counter moves on only at the next period's write, after det_valid.
  always_ff @(posedge sched_clk) begin
    if (decide) begin
      det_pass <= pass_index;
      det_scale <= sel_scale;
    end
  end

  assign det_metric = sel_metric;
  assign det_time = set_count - 32'd1;

  // partition access, address and data registered in the band for the partitions' input budget
  always_ff @(posedge sched_clk) begin
    if (access_go) begin
      part_cfg_write <= pacc_write;
      part_cfg_addr <= pacc_addr;
      part_cfg_wdata <= pacc_wdata;
    end
  end

  always_ff @(posedge sched_clk) begin
    if (state == ACCESS && part_cfg_valid[pacc_part] && part_cfg_ready[pacc_part]) begin
      pacc_rdata <= part_cfg_rdata[32*pacc_part+:32];
    end
  end

  assign pass_shift = active_shift;

  // root clock gates: each enable lasts three cycles past its cause so that pulses can fall
  logic [PARTITIONS-1:0]      part_cause;
  logic [PARTITIONS-1:0][1:0] part_tail;
  logic                       dp_cause;
  logic [1:0]                 dp_tail;
  logic [2:0]                 startup;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      part_cause[p] = (state != IDLE && state != ACCESS) || part_cfg_valid[p] || part_pass_busy[p] || bist_run
                      || startup != '0;
    end
  end

  assign dp_cause = (state != IDLE && state != ACCESS) || thr_busy || interp_busy || !ctx_idle
                    || ctxrd_req || bist_run || noise_reload || noise_update || det_valid
                    || startup != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup <= '1;
      part_tail <= '0;
      dp_tail <= '0;
    end else begin
      if (startup != '0) begin
        startup <= startup - 3'd1;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (part_cause[p]) begin
          part_tail[p] <= 2'd3;
        end else if (part_tail[p] != '0) begin
          part_tail[p] <= part_tail[p] - 2'd1;
        end
      end
      if (dp_cause) begin
        dp_tail <= 2'd3;
      end else if (dp_tail != '0) begin
        dp_tail <= dp_tail - 2'd1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      part_clk_en[p] = part_cause[p] || part_tail[p] != '0;
    end
  end

  assign dp_clk_en = dp_cause || dp_tail != '0;

  // status
  assign st_load_active = load_active;
  assign st_holdoff = !armed;
  assign st_period_active = (state == WRITE) || (state == SEARCH) || thr_busy || noise_update;
  assign st_set_count = set_count;
  assign dp_idle = (state == IDLE) && parts_idle && !thr_busy && !interp_busy && ctx_idle
                   && rpt_out_empty && !pacc_req && !det_valid && !noise_update && !noise_reload;

  pass_start_idle: assert property (@(posedge clk) disable iff (!rst_n)
    (set_take || pass_start || part_cfg_valid != '0) |-> parts_idle);

endmodule
