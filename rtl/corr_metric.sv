module corr_metric
  import morwell_pkg::*;
#(
  localparam int CORR_BITS = 2 * ACC_BITS
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [SHIFT_BITS-1:0]            shift,
  input  logic [SCALES-1:0][CORR_BITS-1:0] corr_a,
  input  logic [SCALES-1:0][CORR_BITS-1:0] corr_b,
  input  logic                             a_done,
  input  logic                             b_done,
  output logic                             met_valid,
  output logic                             met_quad,
  output logic [127:0]                     met_data
);

  localparam int UNITS = 4;
  localparam int ROUND_BITS = 16;
  localparam int MAG_BITS = PART_METRIC_BITS - 1;
  localparam logic signed [ROUND_BITS-1:0] ROUND_MAX_WORD = ROUND_BITS'((1 << (ROUND_BITS - 1)) - 1);
  localparam logic [ROUND_BITS-1:0] ROUND_MIN_WORD = ROUND_BITS'(1 << (ROUND_BITS - 1));

  typedef struct packed {
    logic valid;
    logic half;
    logic quad;
  } step_t;

  logic gclk;
  logic unit_active;

  logic  round_first;
  logic  round_second;
  logic  round_half;
  step_t round_step;
  step_t square_step;

  logic [UNITS-1:0][CORR_BITS-1:0] operand;
  logic signed [ROUND_BITS-1:0]    rounded_i [UNITS];
  logic signed [ROUND_BITS-1:0]    rounded_q [UNITS];
  logic [MAG_BITS-1:0]             magnitude [UNITS];
  logic [MAG_BITS-1:0]             waiting_first [UNITS];
  logic [MAG_BITS-1:0]             waiting_second [UNITS];

  // (c + 2^(k-1)) >>> k equals (c >>> k) plus bit k-1 of c, which needs no wide adder
  function automatic logic signed [ROUND_BITS-1:0] round_correlation(
    input logic signed [ACC_BITS-1:0] value,
    input logic [SHIFT_BITS-1:0]      amount
  );
    logic signed [ACC_BITS-1:0] shifted;
    logic                       round_bit;
    logic                       above;
    logic                       below;
    shifted = value >>> amount;
    round_bit = (amount != '0) && value[5'(amount) - 5'd1];
    above = !shifted[ACC_BITS-1] && (shifted[ACC_BITS-2:ROUND_BITS-1] != '0);
    below = shifted[ACC_BITS-1] && (shifted[ACC_BITS-2:ROUND_BITS-1] != '1);
    if (above) begin
      return ROUND_MAX_WORD;
    end else if (below) begin
      return -ROUND_MAX_WORD;
    end else if (shifted[ROUND_BITS-1:0] == ROUND_MAX_WORD && round_bit) begin
      return ROUND_MAX_WORD;
    end else if (shifted[ROUND_BITS-1:0] == ROUND_MIN_WORD && !round_bit) begin
      return -ROUND_MAX_WORD;
    end
    return shifted[ROUND_BITS-1:0] + ROUND_BITS'(round_bit);
  endfunction

  assign unit_active = a_done || b_done || round_first || round_second || round_step.valid ||
                       square_step.valid || met_valid;

  clock_gate u_gate (
    .clk     (clk),
    .en      (unit_active),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // scales 0-3 the cycle after a half finishes, scales 4-7 the cycle after that
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      round_first <= 1'b0;
      round_second <= 1'b0;
      round_half <= 1'b0;
      round_step <= '0;
      square_step <= '0;
    end else begin
      round_first <= a_done || b_done;
      round_second <= round_first;
      if (a_done || b_done) begin
        round_half <= b_done;
      end
      round_step <= '{valid: round_first || round_second, half: round_half, quad: round_second};
      square_step <= round_step;
    end
  end

  // unit u serves scales u and u+4
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    always_comb begin
      case ({round_half, round_second})
        2'b00: operand[u] = corr_a[u];
        2'b01: operand[u] = corr_a[u+UNITS];
        2'b10: operand[u] = corr_b[u];
        default: operand[u] = corr_b[u+UNITS];
      endcase
    end

    // round to 16 bits
    always_ff @(posedge gclk) begin
      rounded_i[u] <= round_correlation(operand[u][ACC_BITS-1:0], shift);
      rounded_q[u] <= round_correlation(operand[u][CORR_BITS-1:ACC_BITS], shift);
    end

    // squared magnitude
    always_ff @(posedge gclk) begin
      magnitude[u] <= MAG_BITS'(rounded_i[u] * rounded_i[u] + rounded_q[u] * rounded_q[u]);
    end

    // A's magnitudes wait in a two-entry queue that moves with every step, so scales
    // u and u+4 come out at B's steps in the order they went in at A's
    always_ff @(posedge gclk) begin
      if (square_step.valid) begin
        waiting_first[u] <= waiting_second[u];
        waiting_second[u] <= magnitude[u];
      end
    end

    // metric is B's magnitude plus A's
    always_ff @(posedge gclk) begin
      met_data[32*u +: 32] <= PART_METRIC_BITS'(magnitude[u]) + PART_METRIC_BITS'(waiting_first[u]);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      met_valid <= 1'b0;
      met_quad <= 1'b0;
    end else begin
      met_valid <= square_step.valid && square_step.half;
      met_quad <= square_step.quad;
    end
  end

endmodule
