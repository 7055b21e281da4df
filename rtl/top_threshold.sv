module top_threshold
  import morwell_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              sum_valid,
  input  logic                              sum_quad,
  input  logic [SCALES*METRIC_BITS-1:0]     sum_metrics,
  input  logic                              period_start,
  input  logic                              noise_update,
  input  logic                              noise_reload,
  input  logic [11:0]                       cfg_thresh_mult,
  input  logic [31:0]                       cfg_noise_init,
  input  logic [31:0]                       cfg_noise_floor,
  input  logic [3:0]                        cfg_noise_shift,
  output logic                              thr_busy,
  output logic                              sel_valid,
  output logic                              sel_hit,
  output logic [2:0]                        sel_scale,
  output logic [METRIC_BITS-1:0]            sel_metric,
  output logic [SCALES*METRIC_BITS-1:0]     st_noise_est
);

  localparam int LIMIT_ACC_BITS = METRIC_BITS + 4;
  localparam int ALU_BITS = METRIC_BITS + 2;
  localparam logic [METRIC_BITS-1:0] NOISE_RESET = METRIC_BITS'(32'h0001_0000);

  typedef enum logic [1:0] {
    J_IDLE,
    J_UPDATE,
    J_MULTIPLY
  } job_t;

  typedef enum logic [2:0] {
    U_CLIP,
    U_DIFF,
    U_SHIFT,
    U_ADD,
    U_WRITE
  } phase_t;

  logic [SCALES-1:0][METRIC_BITS-1:0] metric;
  logic [SCALES-1:0][METRIC_BITS-1:0] noise;
  logic [SCALES-1:0][METRIC_BITS-1:0] limit;

  assign metric = sum_metrics;

  // one job at a time on one scale: the estimate update after a search, then the threshold multiply
  job_t                   job;
  logic                   mul_pending;
  logic [2:0]             scale;
  logic [3:0]             step;
  phase_t                 phase;
  logic                   last_scale;
  logic [METRIC_BITS-1:0] noise_now;
  logic [METRIC_BITS-1:0] metric_now;
  logic                   job_done;
  logic                   mul_go;

  assign noise_now = noise[scale];
  assign metric_now = metric[scale];
  assign last_scale = (scale == 3'(SCALES - 1));
  assign mul_go = mul_pending && !noise_update;

  // threshold multiply, K MSB first; a product of 2^38 or more saturates the limit
  logic                   mul_write;
  logic                   mul_bit;
  logic [LIMIT_ACC_BITS+1:0]    mul_base;
  logic [LIMIT_ACC_BITS+1:0]    mul_next;
  logic [LIMIT_ACC_BITS-1:0]    mul_acc;
  logic                   mul_over;
  logic [METRIC_BITS-1:0] limit_value;
  logic [11:0]            mul_k;

  assign mul_write = (job == J_MULTIPLY) && (step == 4'd12);
  assign mul_k = cfg_thresh_mult << step;
  assign mul_bit = mul_k[11];
  assign mul_base = (step == 4'd0) ? '0 : (LIMIT_ACC_BITS + 2)'({mul_acc, 1'b0});
  assign mul_next = mul_base + ((LIMIT_ACC_BITS + 2)'(noise_now) & {(LIMIT_ACC_BITS + 2){mul_bit}});
  assign limit_value = mul_over ? '1 : mul_acc[LIMIT_ACC_BITS-1:4];

  always_ff @(posedge clk) begin
    if (job == J_MULTIPLY && !mul_write) begin
      mul_acc <= mul_next[LIMIT_ACC_BITS-1:0];
      mul_over <= ((step != 4'd0) && mul_over) || (mul_next[LIMIT_ACC_BITS+1:LIMIT_ACC_BITS] != '0);
    end
  end

  // estimate update: c = min(M, 2N); N' = c below N, else N + ((c - N) >> shift); N = max(N', floor)
  logic                   upd_write;
  logic [METRIC_BITS-1:0] upd_value;
  logic [METRIC_BITS-1:0] upd_diff;
  logic                   upd_below;
  logic [ALU_BITS-1:0]    alu_a;
  logic [ALU_BITS-1:0]    alu_b;
  logic [ALU_BITS-1:0]    alu_sum;
  logic                   alu_negative;
  logic [METRIC_BITS-1:0] upd_floor;
  logic [METRIC_BITS-1:0] upd_result;

  assign upd_floor = METRIC_BITS'(cfg_noise_floor);
  assign upd_write = (job == J_UPDATE) && (phase == U_WRITE);

  always_comb begin
    case (phase)
      U_CLIP: begin
        alu_a = ALU_BITS'(metric_now);
        alu_b = ~ALU_BITS'({noise_now, 1'b0});
      end
      U_DIFF: begin
        alu_a = ALU_BITS'(upd_value);
        alu_b = ~ALU_BITS'(noise_now);
      end
      U_ADD: begin
        alu_a = ALU_BITS'(noise_now);
        alu_b = ALU_BITS'(upd_diff);
      end
      default: begin
        alu_a = ALU_BITS'(upd_value);
        alu_b = ~ALU_BITS'(upd_floor);
      end
    endcase
  end

  assign alu_sum = alu_a + alu_b + ALU_BITS'(phase != U_ADD);
  assign alu_negative = alu_sum[ALU_BITS-1];
  assign upd_result = alu_negative ? upd_floor : upd_value;

  always_ff @(posedge clk) begin
    if (job == J_UPDATE) begin
      case (phase)
        U_CLIP: begin
          upd_value <= alu_negative ? metric_now : METRIC_BITS'({noise_now, 1'b0});
        end
        U_DIFF: begin
          upd_below <= alu_negative;
          upd_diff <= alu_sum[METRIC_BITS-1:0];
        end
        U_SHIFT: begin
          if (step != cfg_noise_shift) begin
            upd_diff <= upd_diff >> 1;
          end
        end
        U_ADD: begin
          if (!upd_below) begin
            upd_value <= alu_sum[METRIC_BITS-1:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // job sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= J_IDLE;
      mul_pending <= 1'b0;
      scale <= '0;
      step <= '0;
      phase <= U_CLIP;
    end else begin
      if (period_start) begin
        mul_pending <= 1'b1;
      end
      case (job)
        J_IDLE: begin
          scale <= '0;
          step <= '0;
          phase <= U_CLIP;
          if (noise_update) begin
            job <= J_UPDATE;
          end else if (mul_go) begin
            job <= J_MULTIPLY;
            mul_pending <= 1'b0;
          end
        end
        J_UPDATE: begin
          case (phase)
            U_CLIP: phase <= U_DIFF;
            U_DIFF: begin
              phase <= U_SHIFT;
              step <= '0;
            end
            U_SHIFT: begin
              if (step == cfg_noise_shift) begin
                phase <= U_ADD;
              end else begin
                step <= step + 4'd1;
              end
            end
            U_ADD: phase <= U_WRITE;
            default: begin
              phase <= U_CLIP;
              scale <= scale + 3'd1;
              if (last_scale) begin
                job <= J_IDLE;
              end
            end
          endcase
        end
        default: begin
          if (mul_write) begin
            step <= '0;
            scale <= scale + 3'd1;
            if (last_scale) begin
              job <= J_IDLE;
            end
          end else begin
            step <= step + 4'd1;
          end
        end
      endcase
    end
  end

  // estimates and limits, one clock gate per scale. The estimate gates are open in reset so that
  // the reset value is also taken at clock edges.
  logic [METRIC_BITS-1:0] noise_value;

  assign noise_value = noise_reload ? METRIC_BITS'(cfg_noise_init) : upd_result;

  for (genvar s = 0; s < SCALES; s++) begin : g_scale
    logic                   noise_clk;
    logic                   limit_clk;
    logic [METRIC_BITS-1:0] estimate;
    logic [METRIC_BITS-1:0] bound;

    clock_gate u_noise_gate (
      .clk     (clk),
      .en      (noise_reload || (upd_write && scale == 3'(s)) || !rst_n),
      .test_en (scan_en || !rst_n),
      .gclk    (noise_clk)
    );

    always_ff @(posedge noise_clk or negedge rst_n) begin
      if (!rst_n) begin
        estimate <= NOISE_RESET;
      end else begin
        estimate <= noise_value;
      end
    end

    assign noise[s] = estimate;

    clock_gate u_limit_gate (
      .clk     (clk),
      .en      (mul_write && scale == 3'(s)),
      .test_en (scan_en || !rst_n),
      .gclk    (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      bound <= limit_value;
    end

    assign limit[s] = bound;
  end

  assign st_noise_est = noise;
  assign thr_busy = (job != J_IDLE) || mul_pending;

  // select: pairs within a beat, then the beat, then the two beats
  logic [3:0][METRIC_BITS-1:0] beat_metric;
  logic [3:0][METRIC_BITS-1:0] beat_limit;
  logic [3:0]                  beat_pass;
  logic                        pair_valid;
  logic                        pair_quad;
  logic [1:0]                  pair_pass;
  logic [1:0]                  pair_upper;
  logic [METRIC_BITS-1:0]      pair_low_metric;
  logic [METRIC_BITS-1:0]      pair_high_metric;
  logic                        beat_upper;
  logic                        low_pass;
  logic [1:0]                  low_index;
  logic                        high_pass;
  logic [1:0]                  high_index;
  logic                        sel_ready;
  logic [METRIC_BITS-1:0]      low_metric;
  logic [METRIC_BITS-1:0]      high_metric;
  logic                        take_high;

  assign beat_metric = sum_quad ? sum_metrics[4*METRIC_BITS +: 4*METRIC_BITS] : sum_metrics[0 +: 4*METRIC_BITS];
  assign beat_limit = sum_quad ? limit[7:4] : limit[3:0];

  // 16*M > K*N is the same test as M > floor(K*N/16)
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat_pass[k] = beat_metric[k] > beat_limit[k];
    end
  end

  // ties go to the lower scale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      pair_quad <= sum_quad;
      for (int p = 0; p < 2; p++) begin
        pair_pass[p] <= beat_pass[2*p] | beat_pass[2*p+1];
        pair_upper[p] <= beat_pass[2*p+1] & (~beat_pass[2*p] | (beat_metric[2*p+1] > beat_metric[2*p]));
      end
    end
  end

  assign pair_low_metric = metric[{pair_quad, 1'b0, pair_upper[0]}];
  assign pair_high_metric = metric[{pair_quad, 1'b1, pair_upper[1]}];
  assign beat_upper = pair_pass[1] & (~pair_pass[0] | (pair_high_metric > pair_low_metric));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_ready <= 1'b0;
    end else begin
      sel_ready <= pair_valid && pair_quad;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid && !pair_quad) begin
      low_pass <= |pair_pass;
      low_index <= {beat_upper, pair_upper[beat_upper]};
    end
    if (pair_valid && pair_quad) begin
      high_pass <= |pair_pass;
      high_index <= {beat_upper, pair_upper[beat_upper]};
    end
  end

  // the choice holds until the next pass's beats, and the context engine reads sel_metric later
  assign low_metric = metric[{1'b0, low_index}];
  assign high_metric = metric[{1'b1, high_index}];
  assign take_high = high_pass & (~low_pass | (high_metric > low_metric));
  assign sel_valid = sel_ready;
  assign sel_hit = low_pass | high_pass;
  assign sel_scale = take_high ? {1'b1, high_index} : {1'b0, low_index};
  assign sel_metric = take_high ? high_metric : low_metric;

  multiply_once: assert property (@(posedge clk) disable iff (!rst_n) period_start |-> job != J_MULTIPLY);
  update_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    noise_update |-> job == J_IDLE && !mul_pending);
  reload_when_idle: assert property (@(posedge clk) disable iff (!rst_n) noise_reload |-> !thr_busy);
  limit_ready: assert property (@(posedge clk) disable iff (!rst_n) sum_valid |-> !thr_busy);

endmodule
