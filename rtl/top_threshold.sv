module top_threshold
  import morwell_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              sum_valid,
  input  logic                              sum_quad,
  input  logic [4*METRIC_BITS-1:0]          sum_data,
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
  output logic [SCALES*METRIC_BITS-1:0]     sel_metrics,
  output logic [SCALES*METRIC_BITS-1:0]     st_noise_est
);

  localparam int PRODUCT_BITS = METRIC_BITS + 12;
  localparam logic [METRIC_BITS-1:0] NOISE_RESET = METRIC_BITS'(32'h0001_0000);

  logic [SCALES-1:0][METRIC_BITS-1:0] noise;
  logic [SCALES-1:0][METRIC_BITS-1:0] limit;
  logic [SCALES-1:0][METRIC_BITS-1:0] metric;

  // threshold multiply, one bit of K per cycle
  logic                    mul_active;
  logic [2:0]              mul_scale;
  logic [3:0]              mul_step;
  logic [11:0]             mul_k;
  logic [PRODUCT_BITS-1:0] mul_acc;
  logic [METRIC_BITS-1:0]  mul_noise;
  logic [PRODUCT_BITS-1:0] mul_addend;
  logic [PRODUCT_BITS-5:0] mul_quotient;

  assign mul_noise = noise[mul_scale];
  assign mul_addend = mul_k[4'd11 - mul_step] ? PRODUCT_BITS'(mul_noise) : '0;
  assign mul_quotient = mul_acc[PRODUCT_BITS-1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_active <= 1'b0;
      mul_scale <= '0;
      mul_step <= '0;
    end else if (period_start) begin
      mul_active <= 1'b1;
      mul_scale <= '0;
      mul_step <= '0;
    end else if (mul_active) begin
      if (mul_step == 4'd12) begin
        mul_step <= '0;
        mul_scale <= mul_scale + 3'd1;
        if (mul_scale == 3'(SCALES - 1)) begin
          mul_active <= 1'b0;
        end
      end else begin
        mul_step <= mul_step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (period_start) begin
      mul_k <= cfg_thresh_mult;
    end
    if (mul_active) begin
      if (mul_step == 4'd0) begin
        mul_acc <= mul_addend;
      end else if (mul_step != 4'd12) begin
        mul_acc <= {mul_acc[PRODUCT_BITS-2:0], 1'b0} + mul_addend;
      end
    end
  end

  // 16*M > K*N is the same test as M > floor(K*N/16), kept saturated to the metric width
  always_ff @(posedge clk) begin
    if (mul_active && mul_step == 4'd12) begin
      if (mul_quotient[PRODUCT_BITS-5:METRIC_BITS] != '0) begin
        limit[mul_scale] <= '1;
      end else begin
        limit[mul_scale] <= mul_quotient[METRIC_BITS-1:0];
      end
    end
  end

  // compare and select within a beat
  logic [3:0][METRIC_BITS-1:0] beat_metric;
  logic [3:0]                  beat_pass;
  logic [3:0][3:0]             beat_ge;
  logic [3:0]                  beat_win;
  logic [1:0]                  beat_index;
  logic [METRIC_BITS-1:0]      beat_best;

  assign beat_metric = sum_data;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat_pass[k] = beat_metric[k] > limit[{sum_quad, 2'(k)}];
      for (int j = 0; j < 4; j++) begin
        beat_ge[k][j] = beat_metric[k] >= beat_metric[j];
      end
    end
  end

  // largest passing metric, ties to the lower scale
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat_win[k] = beat_pass[k];
      for (int j = 0; j < 4; j++) begin
        if (j < k) begin
          beat_win[k] = beat_win[k] & (~beat_pass[j] | ~beat_ge[j][k]);
        end else if (j > k) begin
          beat_win[k] = beat_win[k] & (~beat_pass[j] | beat_ge[k][j]);
        end
      end
    end
  end

  always_comb begin
    beat_index = '0;
    beat_best = '0;
    for (int k = 0; k < 4; k++) begin
      if (beat_win[k]) begin
        beat_index = beat_index | 2'(k);
      end
      beat_best = beat_best | (beat_metric[k] & {METRIC_BITS{beat_win[k]}});
    end
  end

  logic                   best_valid;
  logic                   best_quad;
  logic                   best_pass;
  logic [1:0]             best_index;
  logic [METRIC_BITS-1:0] best_metric;
  logic                   low_pass;
  logic [1:0]             low_index;
  logic [METRIC_BITS-1:0] low_metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_quad <= 1'b0;
      best_pass <= 1'b0;
      best_index <= '0;
    end else begin
      best_valid <= sum_valid;
      best_quad <= sum_quad;
      if (sum_valid) begin
        best_pass <= |beat_pass;
        best_index <= beat_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      best_metric <= beat_best;
      for (int k = 0; k < 4; k++) begin
        metric[{sum_quad, 2'(k)}] <= beat_metric[k];
      end
    end
  end

  // running select, beat 0 held for beat 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_pass <= 1'b0;
      low_index <= '0;
    end else if (best_valid && !best_quad) begin
      low_pass <= best_pass;
      low_index <= best_index;
    end
  end

  always_ff @(posedge clk) begin
    if (best_valid && !best_quad) begin
      low_metric <= best_metric;
    end
  end

  logic take_high;

  assign take_high = best_pass & (~low_pass | (best_metric > low_metric));
  assign sel_valid = best_valid & best_quad;
  assign sel_hit = low_pass | best_pass;
  assign sel_scale = take_high ? {1'b1, best_index} : {1'b0, low_index};
  assign sel_metric = take_high ? best_metric : low_metric;
  assign sel_metrics = metric;

  // noise estimate update, four steps per scale
  logic                   upd_active;
  logic [2:0]             upd_scale;
  logic [1:0]             upd_phase;
  logic [METRIC_BITS-1:0] upd_value;
  logic [METRIC_BITS-1:0] upd_diff;
  logic                   upd_below;
  logic [METRIC_BITS-1:0] upd_noise;
  logic [METRIC_BITS-1:0] upd_metric;
  logic [METRIC_BITS:0]   upd_twice;
  logic [METRIC_BITS-1:0] upd_floor;

  assign upd_noise = noise[upd_scale];
  assign upd_metric = metric[upd_scale];
  assign upd_twice = {upd_noise, 1'b0};
  assign upd_floor = METRIC_BITS'(cfg_noise_floor);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_active <= 1'b0;
      upd_scale <= '0;
      upd_phase <= '0;
    end else if (noise_update) begin
      upd_active <= 1'b1;
      upd_scale <= '0;
      upd_phase <= '0;
    end else if (upd_active) begin
      upd_phase <= upd_phase + 2'd1;
      if (upd_phase == 2'd3) begin
        upd_scale <= upd_scale + 3'd1;
        if (upd_scale == 3'(SCALES - 1)) begin
          upd_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (upd_active) begin
      case (upd_phase)
        2'd0: begin
          if ({1'b0, upd_metric} < upd_twice) begin
            upd_value <= upd_metric;
          end else begin
            upd_value <= upd_twice[METRIC_BITS-1:0];
          end
        end
        2'd1: begin
          upd_below <= upd_value < upd_noise;
          upd_diff <= upd_value - upd_noise;
        end
        2'd2: begin
          if (!upd_below) begin
            upd_value <= upd_noise + (upd_diff >> cfg_noise_shift);
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SCALES; s++) begin
        noise[s] <= NOISE_RESET;
      end
    end else if (noise_reload) begin
      for (int s = 0; s < SCALES; s++) begin
        noise[s] <= METRIC_BITS'(cfg_noise_init);
      end
    end else if (upd_active && upd_phase == 2'd3) begin
      if (upd_value < upd_floor) begin
        noise[upd_scale] <= upd_floor;
      end else begin
        noise[upd_scale] <= upd_value;
      end
    end
  end

  assign st_noise_est = noise;
  assign thr_busy = mul_active | upd_active;

  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    (period_start | noise_update | noise_reload) |-> !thr_busy);
  limit_ready: assert property (@(posedge clk) disable iff (!rst_n) sum_valid |-> !mul_active);

endmodule
