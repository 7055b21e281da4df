module top_interp
  import morwell_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          det_valid,
  input  logic [2:0]                    det_scale,
  input  logic [SCALES*METRIC_BITS-1:0] sel_metrics,
  output logic                          interp_busy,
  output logic                          interp_valid,
  output logic [11:0]                   interp_scale
);

  localparam int DIFF_BITS = METRIC_BITS + 1;
  localparam int DEN_BITS = METRIC_BITS + 4;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    CHECK,
    DIVIDE,
    FINISH
  } state_t;

  state_t                             state;
  logic [SCALES-1:0][METRIC_BITS-1:0] metric;
  logic [2:0]                         scale;
  logic                               edge_scale;
  logic [METRIC_BITS-1:0]             metric_low;
  logic [METRIC_BITS-1:0]             metric_mid;
  logic [METRIC_BITS-1:0]             metric_high;
  logic                               num_negative;
  logic [METRIC_BITS-1:0]             num_magnitude;
  logic signed [DEN_BITS-1:0]         den;
  logic [DEN_BITS-2:0]                remainder;
  logic [6:0]                         quotient;
  logic [2:0]                         step;
  logic                               force_zero;
  logic                               force_max;
  logic [6:0]                         magnitude;

  logic signed [DIFF_BITS-1:0]        num_next;
  logic signed [DEN_BITS-1:0]         curvature;
  logic [DEN_BITS-1:0]                remainder_twice;
  logic                               subtract;
  logic signed [11:0]                 frac;

  assign metric = sel_metrics;

  // num = M[s+1] - M[s-1], den = 2*(2*M[s] - M[s-1] - M[s+1])
  assign num_next = $signed({1'b0, metric_high}) - $signed({1'b0, metric_low});
  assign curvature = $signed(DEN_BITS'({metric_mid, 1'b0})) - $signed(DEN_BITS'(metric_low))
                     - $signed(DEN_BITS'(metric_high));

  assign remainder_twice = {remainder, 1'b0};
  assign subtract = remainder_twice >= DEN_BITS'(den);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      interp_valid <= 1'b0;
    end else begin
      interp_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (det_valid) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= CHECK;
        end
        CHECK: begin
          step <= '0;
          state <= DIVIDE;
        end
        DIVIDE: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            state <= FINISH;
          end
        end
        default: begin
          interp_valid <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (det_valid) begin
          scale <= det_scale;
          edge_scale <= (det_scale == 3'd0) || (det_scale == 3'(SCALES - 1));
          metric_mid <= metric[det_scale];
          metric_low <= metric[det_scale - 3'd1];
          metric_high <= metric[det_scale + 3'd1];
        end
      end
      PREPARE: begin
        num_negative <= num_next < 0;
        num_magnitude <= (num_next < 0) ? METRIC_BITS'(-num_next) : METRIC_BITS'(num_next);
        den <= curvature <<< 1;
      end
      CHECK: begin
        remainder <= (DEN_BITS-1)'(num_magnitude);
        force_zero <= edge_scale || den <= 0;
        force_max <= DEN_BITS'({num_magnitude, 1'b0}) >= DEN_BITS'(den);
      end
      DIVIDE: begin
        // the divider always runs all steps, so the latency is fixed
        if (subtract) begin
          remainder <= (DEN_BITS-1)'(remainder_twice - DEN_BITS'(den));
        end else begin
          remainder <= (DEN_BITS-1)'(remainder_twice);
        end
        // quotient bit 7 is zero unless force_max is set
        if (step != 3'd0) begin
          quotient <= {quotient[5:0], subtract};
        end
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    if (force_zero) begin
      magnitude = '0;
    end else if (force_max) begin
      magnitude = 7'd127;
    end else begin
      magnitude = quotient;
    end
  end

  assign frac = num_negative ? -12'(magnitude) : 12'(magnitude);

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      interp_scale <= {1'b0, scale, 8'd0} + frac;
    end
  end

  assign interp_busy = (state != IDLE) | interp_valid;

  one_at_a_time: assert property (@(posedge clk) disable iff (!rst_n) det_valid |-> state == IDLE);

endmodule
