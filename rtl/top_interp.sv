module top_interp
  import morwell_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          det_valid,
  input  logic [2:0]                    det_scale,
  input  logic [SCALES*METRIC_BITS-1:0] sum_metrics,
  output logic                          interp_busy,
  output logic                          interp_valid,
  output logic [11:0]                   interp_scale
);

  localparam int DEN_BITS = METRIC_BITS + 3;
  localparam int ALU_BITS = METRIC_BITS + 5;

  // one adder, one metric read a step. num = M[s+1] - M[s-1], den = 2*M[s] - M[s-1] - M[s+1], and the
  // divisor of the fraction is 2*den.
  typedef enum logic [3:0] {
    IDLE,
    LOW,
    NUMERATOR,
    SIDES,
    CENTRE,
    MAGNITUDE,
    DIVIDE,
    FINISH
  } state_t;

  state_t                             state;
  logic [SCALES-1:0][METRIC_BITS-1:0] metric;
  logic [2:0]                         scale;
  logic [2:0]                         step;
  logic [2:0]                         read_scale;
  logic [METRIC_BITS-1:0]             read_metric;
  logic signed [DEN_BITS-1:0]         den;
  logic signed [ALU_BITS-1:0]         num;
  logic                               num_negative;
  logic                               force_max;
  logic [6:0]                         quotient;
  logic signed [ALU_BITS-1:0]         alu_a;
  logic signed [ALU_BITS-1:0]         alu_b;
  logic                               alu_subtract;
  logic signed [ALU_BITS-1:0]         alu_sum;
  logic                               force_zero;
  logic [6:0]                         magnitude;
  logic signed [11:0]                 frac;

  assign metric = sum_metrics;

  always_comb begin
    case (state)
      LOW: read_scale = scale - 3'd1;
      CENTRE: read_scale = scale;
      default: read_scale = scale + 3'd1;
    endcase
  end

  assign read_metric = metric[read_scale];

  always_comb begin
    alu_a = ALU_BITS'(den);
    alu_b = ALU_BITS'(read_metric);
    alu_subtract = 1'b0;
    case (state)
      LOW: begin
        alu_a = '0;
        alu_subtract = 1'b1;
      end
      SIDES: begin
        alu_subtract = 1'b1;
      end
      CENTRE: begin
        alu_b = ALU_BITS'({read_metric, 1'b0});
      end
      MAGNITUDE: begin
        alu_a = '0;
        alu_b = num;
        alu_subtract = num_negative;
      end
      DIVIDE: begin
        alu_a = num <<< 1;
        alu_b = ALU_BITS'(den) <<< 1;
        alu_subtract = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign alu_sum = alu_subtract ? alu_a - alu_b : alu_a + alu_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      interp_valid <= 1'b0;
    end else begin
      interp_valid <= 1'b0;
      case (state)
        IDLE: begin
          step <= '0;
          if (det_valid) begin
            state <= LOW;
          end
        end
        LOW: state <= NUMERATOR;
        NUMERATOR: state <= SIDES;
        SIDES: state <= CENTRE;
        CENTRE: state <= MAGNITUDE;
        MAGNITUDE: state <= DIVIDE;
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
        end
      end
      LOW: den <= DEN_BITS'(alu_sum);
      NUMERATOR: num <= alu_sum;
      SIDES: den <= DEN_BITS'(alu_sum);
      CENTRE: den <= DEN_BITS'(alu_sum);
      MAGNITUDE: num <= alu_sum;
      DIVIDE: begin
        // restoring division of 256*|num| by 2*den; the first bit set means 128 or more
        if (!alu_sum[ALU_BITS-1]) begin
          num <= alu_sum;
        end else begin
          num <= num <<< 1;
        end
        if (step == 3'd0) begin
          force_max <= !alu_sum[ALU_BITS-1];
        end else begin
          quotient <= {quotient[5:0], !alu_sum[ALU_BITS-1]};
        end
      end
      default: begin
      end
    endcase
    if (state == NUMERATOR) begin
      num_negative <= alu_sum[ALU_BITS-1];
    end
  end

  assign force_zero = (scale == 3'd0) || (scale == 3'(SCALES - 1)) || (den <= 0);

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
