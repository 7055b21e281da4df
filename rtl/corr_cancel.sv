module corr_cancel
  import morwell_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                select,
  input  logic [2:0]                          select_scale,
  input  logic [2:0]                          scale,
  input  logic [SCALES-1:0][ACC_BITS-1:0]     first_operand,
  input  logic [3:0][ACC_BITS-1:0]            operand,
  output logic                                select_valid,
  output logic                                select_half,
  output logic                                select_upper,
  output logic                                select_quadrature,
  input  logic [SCALES-1:0][RECIP_BITS-1:0]   recip,
  input  logic                                data_valid,
  input  logic                                data_half,
  input  logic                                data_subtract,
  input  logic [31:0]                         history_a,
  input  logic [31:0]                         history_b,
  input  logic [63:0]                         replica_word,
  output logic [31:0]                         residual
);

  localparam int FULL_BITS = ACC_BITS + RECIP_BITS + 1;
  localparam int SCALED_BITS = FULL_BITS - 20;
  localparam int CANCEL_BITS = GAIN_BITS + 4;
  localparam int DIFF_BITS = CANCEL_BITS - 4 + 2;
  localparam int WIDE_BITS = DIFF_BITS + 4;
  localparam logic signed [SCALED_BITS-1:0] GAIN_MAX = SCALED_BITS'((1 << (GAIN_BITS - 1)) - 1);
  localparam logic signed [DIFF_BITS-1:0] SAMPLE_MAX = DIFF_BITS'((1 << (SAMPLE_BITS - 1)) - 1);
  localparam logic signed [DIFF_BITS-1:0] SAMPLE_MIN = -DIFF_BITS'(1 << (SAMPLE_BITS - 1));

  logic gclk;
  logic gain_a_clk;
  logic gain_b_clk;
  logic unit_active;

  logic [3:0]                   step;
  logic [SCALES-1:0]            scale_select;
  logic signed [ACC_BITS-1:0]   selected;
  logic [RECIP_BITS-1:0]        selected_recip;
  logic signed [RECIP_BITS:0]   recip_value;
  logic signed [FULL_BITS-1:0]  full;
  logic signed [GAIN_BITS-1:0]  gain;
  logic signed [GAIN_BITS-1:0]  gain_a_i;
  logic signed [GAIN_BITS-1:0]  gain_a_q;
  logic signed [GAIN_BITS-1:0]  gain_b_i;
  logic signed [GAIN_BITS-1:0]  gain_b_q;

  logic signed [GAIN_BITS-1:0]   gain_i;
  logic signed [GAIN_BITS-1:0]   gain_q;
  logic [7:0]                    replica_byte;
  logic signed [3:0]             replica_i;
  logic signed [3:0]             replica_q;
  logic signed [CANCEL_BITS-1:0] cancel_i;
  logic signed [CANCEL_BITS-1:0] cancel_q;
  logic [31:0]                   sample;
  logic signed [WIDE_BITS-1:0]   wide_i;
  logic signed [WIDE_BITS-1:0]   wide_q;
  logic signed [DIFF_BITS-1:0]   diff_i;
  logic signed [DIFF_BITS-1:0]   diff_q;

  // the rounding constant is already in the product's sum, and the gain saturates when the bits
  // above it differ from the sign
  function automatic logic signed [GAIN_BITS-1:0] gain_saturate(input logic signed [FULL_BITS-1:0] value);
    logic signed [SCALED_BITS-1:0] scaled;
    scaled = SCALED_BITS'(value >>> 20);
    if (!scaled[SCALED_BITS-1] && scaled[SCALED_BITS-2:GAIN_BITS-1] != '0) begin
      return GAIN_BITS'(GAIN_MAX);
    end else if (scaled[SCALED_BITS-1] && (scaled[SCALED_BITS-2:GAIN_BITS-1] != '1 || scaled[GAIN_BITS-2:0] == '0)) begin
      return GAIN_BITS'(-GAIN_MAX);
    end
    return GAIN_BITS'(scaled);
  endfunction

  function automatic logic [SAMPLE_BITS-1:0] sample_saturate(input logic signed [DIFF_BITS-1:0] value);
    if (value > SAMPLE_MAX) begin
      return SAMPLE_BITS'(SAMPLE_MAX);
    end else if (value < SAMPLE_MIN) begin
      return SAMPLE_BITS'(SAMPLE_MIN);
    end
    return SAMPLE_BITS'(value);
  endfunction

  assign unit_active = select || (step != '0) || data_valid;

  clock_gate u_gate (
    .clk     (clk),
    .en      (unit_active),
    .test_en (scan_en || !rst_n),
    .gclk    (gclk)
  );

  // One multiplier forms A's I and Q gains and then B's, one a cycle. A's I correlation is
  // selected in the request's cycle with the scale from the port, so A's gains are ready for the
  // first residual, and the others come through the metric's operand selection.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[2:0], select};
    end
  end

  // the metric registers the selection a cycle ahead: A's Q, then B's I and Q
  assign select_valid = select || step[0] || step[1];
  assign select_half = step[0] || step[1];
  assign select_upper = select ? select_scale[2] : scale[2];
  assign select_quadrature = select || step[1];

  // correlation and reciprocal energy of the selected scale
  always_ff @(posedge gclk) begin
    selected <= select ? first_operand[select_scale] : operand[scale[1:0]];
    if (select) begin
      selected_recip <= recip[select_scale];
      scale_select <= SCALES'(1) << select_scale;
    end
  end

  // gain multiply, round and saturate
  assign recip_value = {1'b0, selected_recip};
  assign full = selected * recip_value + $signed(FULL_BITS'(1 << 19));
  assign gain = gain_saturate(full);

  // each hydrophone's pair of gains shifts in, I first
  clock_gate u_gain_a_gate (
    .clk     (clk),
    .en      (step[0] || step[1]),
    .test_en (scan_en || !rst_n),
    .gclk    (gain_a_clk)
  );

  clock_gate u_gain_b_gate (
    .clk     (clk),
    .en      (step[2] || step[3]),
    .test_en (scan_en || !rst_n),
    .gclk    (gain_b_clk)
  );

  always_ff @(posedge gain_a_clk) begin
    gain_a_q <= gain;
    gain_a_i <= gain_a_q;
  end

  always_ff @(posedge gain_b_clk) begin
    gain_b_q <= gain;
    gain_b_i <= gain_b_q;
  end

  // gain times replica, zero outside a cancellation so that the sample passes unchanged
  assign gain_i = data_half ? gain_b_i : gain_a_i;
  assign gain_q = data_half ? gain_b_q : gain_a_q;
  always_comb begin
    replica_byte = '0;
    for (int s = 0; s < SCALES; s++) begin
      replica_byte |= {8{scale_select[s]}} & replica_word[8*s +: 8];
    end
  end
  assign replica_i = replica_byte[3:0];
  assign replica_q = replica_byte[7:4];

  always_ff @(posedge gclk) begin
    cancel_i <= data_subtract ? CANCEL_BITS'(gain_i * replica_i - gain_q * replica_q) : '0;
    cancel_q <= data_subtract ? CANCEL_BITS'(gain_i * replica_q + gain_q * replica_i) : '0;
    sample <= data_half ? history_b : history_a;
  end

  // subtract and round to the history format, where x - ((q + 8) >>> 4) equals (16x + 8 + ~q) >>> 4.
  // The residual goes unregistered to the history write port and the lanes' input registers.
  assign wide_i = WIDE_BITS'($signed({sample[15:0], 4'b1000})) + WIDE_BITS'(~cancel_i);
  assign wide_q = WIDE_BITS'($signed({sample[31:16], 4'b1000})) + WIDE_BITS'(~cancel_q);
  assign diff_i = DIFF_BITS'(wide_i >>> 4);
  assign diff_q = DIFF_BITS'(wide_q >>> 4);

  assign residual = {sample_saturate(diff_q), sample_saturate(diff_i)};

endmodule
