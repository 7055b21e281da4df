module corr_cancel
  import morwell_pkg::*;
#(
  localparam int CORR_BITS = 2 * ACC_BITS
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                start,
  input  logic [2:0]                          scale,
  input  logic [SCALES-1:0][CORR_BITS-1:0]    corr_a,
  input  logic [SCALES-1:0][CORR_BITS-1:0]    corr_b,
  input  logic [SCALES-1:0][RECIP_BITS-1:0]   recip,
  input  logic                                data_valid,
  input  logic                                data_half,
  input  logic                                data_subtract,
  input  logic [31:0]                         history_a,
  input  logic [31:0]                         history_b,
  input  logic [63:0]                         replica_word,
  input  logic                                residual_valid,
  output logic [31:0]                         residual
);

  localparam int FULL_BITS = ACC_BITS + RECIP_BITS + 1;
  localparam int SCALED_BITS = FULL_BITS - 20;
  localparam int CANCEL_BITS = GAIN_BITS + 4;
  localparam int DIFF_BITS = CANCEL_BITS - 4 + 2;
  localparam logic signed [SCALED_BITS-1:0] GAIN_MAX = SCALED_BITS'((1 << (GAIN_BITS - 1)) - 1);
  localparam logic signed [DIFF_BITS-1:0] SAMPLE_MAX = DIFF_BITS'((1 << (SAMPLE_BITS - 1)) - 1);
  localparam logic signed [DIFF_BITS-1:0] SAMPLE_MIN = -DIFF_BITS'(1 << (SAMPLE_BITS - 1));

  logic gclk;
  logic unit_active;

  logic                         gain_second;
  logic                         multiply_valid;
  logic                         multiply_half;
  logic [CORR_BITS-1:0]         selected;
  logic [RECIP_BITS-1:0]        selected_recip;
  logic signed [ACC_BITS-1:0]   selected_i;
  logic signed [ACC_BITS-1:0]   selected_q;
  logic signed [RECIP_BITS:0]   recip_value;
  logic signed [FULL_BITS-1:0]  full_i;
  logic signed [FULL_BITS-1:0]  full_q;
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
  logic signed [DIFF_BITS-1:0]   diff_i;
  logic signed [DIFF_BITS-1:0]   diff_q;

  function automatic logic signed [GAIN_BITS-1:0] gain_round(input logic signed [FULL_BITS-1:0] value);
    logic signed [SCALED_BITS-1:0] scaled;
    scaled = SCALED_BITS'((value + FULL_BITS'(1 << 19)) >>> 20);
    if (scaled > GAIN_MAX) begin
      return GAIN_BITS'(GAIN_MAX);
    end else if (scaled < -GAIN_MAX) begin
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

  assign unit_active = start || gain_second || multiply_valid || data_valid || residual_valid;

  clock_gate u_gate (
    .clk     (clk),
    .en      (unit_active),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // A's gain first, B's one cycle later
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      gain_second <= 1'b0;
      multiply_valid <= 1'b0;
      multiply_half <= 1'b0;
    end else begin
      gain_second <= start;
      multiply_valid <= start || gain_second;
      multiply_half <= gain_second;
    end
  end

  // selected correlation and reciprocal energy
  always_ff @(posedge gclk) begin
    selected <= gain_second ? corr_b[scale] : corr_a[scale];
    selected_recip <= recip[scale];
  end

  // gain multiply, round and saturate
  assign selected_i = selected[ACC_BITS-1:0];
  assign selected_q = selected[CORR_BITS-1:ACC_BITS];
  assign recip_value = {1'b0, selected_recip};
  assign full_i = selected_i * recip_value;
  assign full_q = selected_q * recip_value;

  always_ff @(posedge gclk) begin
    if (multiply_valid && !multiply_half) begin
      gain_a_i <= gain_round(full_i);
      gain_a_q <= gain_round(full_q);
    end
    if (multiply_valid && multiply_half) begin
      gain_b_i <= gain_round(full_i);
      gain_b_q <= gain_round(full_q);
    end
  end

  // gain times replica, zero outside a cancellation so that the sample passes unchanged
  assign gain_i = data_half ? gain_b_i : gain_a_i;
  assign gain_q = data_half ? gain_b_q : gain_a_q;
  assign replica_byte = replica_word[8*scale +: 8];
  assign replica_i = replica_byte[3:0];
  assign replica_q = replica_byte[7:4];

  always_ff @(posedge gclk) begin
    cancel_i <= data_subtract ? CANCEL_BITS'(gain_i * replica_i - gain_q * replica_q) : '0;
    cancel_q <= data_subtract ? CANCEL_BITS'(gain_i * replica_q + gain_q * replica_i) : '0;
    sample <= data_half ? history_b : history_a;
  end

  // subtract and round to the history format
  assign diff_i = DIFF_BITS'($signed(sample[15:0])) - DIFF_BITS'((cancel_i + CANCEL_BITS'(8)) >>> 4);
  assign diff_q = DIFF_BITS'($signed(sample[31:16])) - DIFF_BITS'((cancel_q + CANCEL_BITS'(8)) >>> 4);

  always_ff @(posedge gclk) begin
    residual <= {sample_saturate(diff_q), sample_saturate(diff_i)};
  end

endmodule
