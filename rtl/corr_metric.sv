module corr_metric
  import morwell_pkg::*;
#(
  localparam int CORR_BITS = 2 * ACC_BITS,
  localparam int UNITS = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [SHIFT_BITS-1:0]            shift,
  input  logic [SCALES-1:0][CORR_BITS-1:0] corr_a,
  input  logic [SCALES-1:0][CORR_BITS-1:0] corr_b,
  input  logic                             a_done,
  input  logic                             b_done,
  input  logic                             select_valid,
  input  logic                             select_half,
  input  logic                             select_upper,
  input  logic                             select_quadrature,
  output logic [UNITS-1:0][ACC_BITS-1:0]   operand,
  output logic                             met_valid,
  output logic                             met_quad,
  output logic [127:0]                     met_data
);

  localparam int ROUND_BITS = 16;
  localparam int SQUARE_BITS = 2 * ROUND_BITS - 2;
  localparam int HIGH_LOW = ROUND_BITS - 1;
  localparam int HIGH_BITS = ACC_BITS - 1 - HIGH_LOW;
  localparam logic signed [ROUND_BITS-1:0] ROUND_MAX_WORD = ROUND_BITS'((1 << (ROUND_BITS - 1)) - 1);
  localparam logic [ROUND_BITS-1:0] ROUND_MIN_WORD = ROUND_BITS'(1 << (ROUND_BITS - 1));

  logic gclk;
  logic met_clk;
  logic waiting_clk;
  logic unit_active;

  logic [6:1] phase;
  logic       half;
  logic       next_half;
  logic       next_upper;
  logic       next_quadrature;
  logic       first_square;
  logic       upper_square;

  logic [UNITS-1:0][CORR_BITS-1:0]  source;
  logic signed [ROUND_BITS-1:0]     rounded [UNITS];
  logic signed [2*ROUND_BITS-1:0]   product [UNITS];
  logic [SQUARE_BITS-1:0]           square [UNITS];
  logic [PART_METRIC_BITS-1:0]      waiting [UNITS];
  logic [PART_METRIC_BITS-1:0]      addend [UNITS];
  logic [PART_METRIC_BITS-1:0]      total [UNITS];

  // (c + 2^(k-1)) >>> k equals (c >>> k) plus bit k-1 of c, which needs no wide adder. The round
  // bit and the bits that must match the sign are picked by masks of the shift, beside the shifter.
  function automatic logic signed [ROUND_BITS-1:0] round_correlation(
    input logic signed [ACC_BITS-1:0] value,
    input logic [SHIFT_BITS-1:0]      amount
  );
    logic signed [ACC_BITS-1:0]  shifted;
    logic [HIGH_LOW-1:0]         round_mask;
    logic [HIGH_BITS-1:0]        high_mask;
    logic                        round_bit;
    logic                        above;
    logic                        below;
    shifted = value >>> amount;
    for (int b = 0; b < HIGH_LOW; b++) begin
      round_mask[b] = (amount == SHIFT_BITS'(b + 1));
    end
    for (int b = 0; b < HIGH_BITS; b++) begin
      high_mask[b] = (b >= int'(amount));
    end
    round_bit = |(value[HIGH_LOW-1:0] & round_mask);
    above = !value[ACC_BITS-1] && |(value[ACC_BITS-2:HIGH_LOW] & high_mask);
    below = value[ACC_BITS-1] && |(~value[ACC_BITS-2:HIGH_LOW] & high_mask);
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

  assign unit_active = a_done || b_done || (phase != '0) || met_valid;

  clock_gate u_gate (
    .clk     (clk),
    .en      (unit_active),
    .test_en (scan_en || !rst_n),
    .gclk    (gclk)
  );

  // A's metrics of scales 0-3 wait in the output register, those of 4-7 in waiting
  clock_gate u_met_gate (
    .clk     (clk),
    .en      (phase[3] || phase[4] || (phase[6] && half)),
    .test_en (scan_en || !rst_n),
    .gclk    (met_clk)
  );

  clock_gate u_waiting_gate (
    .clk     (clk),
    .en      (phase[5] || (phase[6] && !half)),
    .test_en (scan_en || !rst_n),
    .gclk    (waiting_clk)
  );

  // Phase k is the k-th cycle after a half's last accumulation. Each unit rounds one component a
  // cycle, I and Q of scale u in phases 1 and 2, those of scale u+4 in 3 and 4, and squares it in
  // the next cycle. The squares are added into the output register in phases 3 and 4 and into
  // waiting in phases 5 and 6. The beats go out in phases 6 and 7.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      half <= 1'b0;
      met_valid <= 1'b0;
      met_quad <= 1'b0;
    end else begin
      phase <= {phase[5:1], a_done || b_done};
      if (a_done || b_done) begin
        half <= b_done;
      end
      met_valid <= half && (phase[5] || phase[6]);
      met_quad <= phase[6];
    end
  end

  // Operand selection of the next cycle, for the rounding and for the cancel unit, which borrows it
  // to fetch the correlations of its scale. It is registered in each unit on the partition clock,
  // because the cancel unit selects while this unit's gate may be closed.
  assign next_half = select_valid ? select_half : ((a_done || b_done) ? b_done : half);
  assign next_upper = select_valid ? select_upper : (phase[2] || phase[3]);
  assign next_quadrature = select_valid ? select_quadrature : (phase[1] || phase[3]);

  assign first_square = (phase[3] || phase[5]) && !half;
  assign upper_square = phase[5] || phase[6];

  // unit u serves scales u and u+4
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic [3:0] source_select;
    logic       quadrature_select;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        source_select <= '0;
        quadrature_select <= 1'b0;
      end else begin
        source_select <= 4'b0001 << {next_half, next_upper};
        quadrature_select <= next_quadrature;
      end
    end

    assign source[u] = ({CORR_BITS{source_select[0]}} & corr_a[u]) |
                       ({CORR_BITS{source_select[1]}} & corr_a[u+UNITS]) |
                       ({CORR_BITS{source_select[2]}} & corr_b[u]) |
                       ({CORR_BITS{source_select[3]}} & corr_b[u+UNITS]);

    assign operand[u] = quadrature_select ? source[u][CORR_BITS-1:ACC_BITS] : source[u][ACC_BITS-1:0];

    // round to 16 bits, then square
    assign product[u] = rounded[u] * rounded[u];

    always_ff @(posedge gclk) begin
      rounded[u] <= round_correlation(operand[u], shift);
      square[u] <= product[u][SQUARE_BITS-1:0];
    end

    // metric is B's magnitude plus A's
    always_comb begin
      if (first_square) begin
        addend[u] = '0;
      end else if (upper_square) begin
        addend[u] = waiting[u];
      end else begin
        addend[u] = met_data[32*u +: 32];
      end
    end

    assign total[u] = PART_METRIC_BITS'(square[u]) + addend[u];

    always_ff @(posedge waiting_clk) begin
      waiting[u] <= total[u];
    end

    always_ff @(posedge met_clk) begin
      met_data[32*u +: 32] <= total[u];
    end
  end

  // a cancellation fetches its correlations only outside the rounding phases
  assert property (@(posedge clk) disable iff (!rst_n) select_valid |=> (phase[4:1] == '0))
    else $error("correlation selection during a metric step");

endmodule
