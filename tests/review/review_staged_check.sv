// The stages that release 4.0 moved in a partition against release 3.0's forms, compared between edges in the
// cycles where a later edge takes each value.
module review_staged_check
  import morwell_pkg::*;
#(
  parameter string NAME = "partition"
) (
  input logic                              enable,
  input logic                              clk,
  input logic                              rst_n,
  input logic                              metric_clk,
  input logic [6:1]                        phase,
  input logic                              half,
  input logic [SHIFT_BITS-1:0]             shift,
  input logic [SCALES-1:0][2*ACC_BITS-1:0] corr_a,
  input logic [SCALES-1:0][2*ACC_BITS-1:0] corr_b,
  input logic [3:0][ACC_BITS-1:0]          operand,
  input logic [3:0][15:0]                  rounded,
  input logic [3:0][29:0]                  square,
  input logic                              met_valid,
  input logic                              met_quad,
  input logic [127:0]                      met_data,
  input logic [3:0]                        step,
  input logic [2:0]                        scale,
  input logic                              data_subtract,
  input logic [63:0]                       replica_word,
  input logic [7:0]                        replica_byte,
  input logic [ACC_BITS-1:0]               selected,
  input logic [RECIP_BITS-1:0]             selected_recip,
  input logic [SCALES-1:0][RECIP_BITS-1:0] recip,
  input logic [GAIN_BITS-1:0]              gain,
  input logic [LANES-1:0]                  lane_accumulate,
  input logic [LANES-1:0]                  acc_first,
  input logic                              stage_first
);

  localparam int FULL_BITS = ACC_BITS + RECIP_BITS + 1;
  localparam int SCALED_BITS = FULL_BITS - 20;
  localparam logic signed [SCALED_BITS-1:0] GAIN_MAX = SCALED_BITS'((1 << (GAIN_BITS - 1)) - 1);
  localparam logic signed [15:0] ROUND_MAX_WORD = 16'h7FFF;
  localparam logic [15:0] ROUND_MIN_WORD = 16'h8000;

  int mismatches = 0;
  longint unsigned operand_checks = 0;
  longint unsigned round_checks = 0;
  longint unsigned square_checks = 0;
  longint unsigned beat_checks = 0;
  longint unsigned gain_checks = 0;
  longint unsigned replica_checks = 0;
  longint unsigned first_checks = 0;
  longint unsigned cancellations = 0;
  longint unsigned rounded_above = 0;
  longint unsigned rounded_below = 0;
  longint unsigned rounded_up = 0;
  logic [(1 << SHIFT_BITS)-1:0] shifts_seen = '0;

  // release 3.0's rounding, with its corner counted
  function automatic logic signed [15:0] round_release3(input logic signed [ACC_BITS-1:0] value,
                                                        input logic [SHIFT_BITS-1:0] amount, input bit count);
    logic signed [ACC_BITS-1:0] shifted;
    logic [SHIFT_BITS-1:0]      round_position;
    logic                       round_bit;
    logic                       above;
    logic                       below;
    shifted = value >>> amount;
    round_position = amount - 1'b1;
    round_bit = (amount != '0) && value[{1'b0, round_position}];
    above = !shifted[ACC_BITS-1] && (shifted[ACC_BITS-2:15] != '0);
    below = shifted[ACC_BITS-1] && (shifted[ACC_BITS-2:15] != '1);
    if (count) begin
      if (above) rounded_above++;
      if (below) rounded_below++;
      if (!above && !below && round_bit) rounded_up++;
    end
    if (above) begin
      return ROUND_MAX_WORD;
    end else if (below) begin
      return -ROUND_MAX_WORD;
    end else if (shifted[15:0] == ROUND_MAX_WORD && round_bit) begin
      return ROUND_MAX_WORD;
    end else if (shifted[15:0] == ROUND_MIN_WORD && !round_bit) begin
      return -ROUND_MAX_WORD;
    end
    return shifted[15:0] + 16'(round_bit);
  endfunction

  // release 3.0's gain rounding
  function automatic logic signed [GAIN_BITS-1:0] gain_release3(input logic signed [ACC_BITS-1:0] value,
                                                                input logic [RECIP_BITS-1:0] energy);
    logic signed [FULL_BITS-1:0]   full;
    logic signed [SCALED_BITS-1:0] scaled;
    full = value * $signed({1'b0, energy});
    scaled = SCALED_BITS'((full + $signed(FULL_BITS'(1 << 19))) >>> 20);
    if (scaled > GAIN_MAX) begin
      return GAIN_BITS'(GAIN_MAX);
    end else if (scaled < -GAIN_MAX) begin
      return GAIN_BITS'(-GAIN_MAX);
    end
    return GAIN_BITS'(scaled);
  endfunction

  function automatic logic [31:0] square_of(input logic signed [15:0] value);
    logic signed [31:0] product;
    product = value * value;
    return 32'(product[29:0]);
  endfunction

  // release 3.0's combinational operand selection
  logic [3:0][ACC_BITS-1:0] operand3;

  always_comb begin
    logic select_valid3;
    logic operand_half3;
    logic operand_upper3;
    logic operand_quadrature3;
    logic [2*ACC_BITS-1:0] source3;
    select_valid3 = step[0] || step[1] || step[2];
    operand_half3 = select_valid3 ? (step[1] || step[2]) : half;
    operand_upper3 = select_valid3 ? scale[2] : (phase[3] || phase[4]);
    operand_quadrature3 = select_valid3 ? (step[0] || step[2]) : (phase[2] || phase[4]);
    for (int u = 0; u < 4; u++) begin
      case ({operand_half3, operand_upper3})
        2'b00: source3 = corr_a[u];
        2'b01: source3 = corr_a[u+4];
        2'b10: source3 = corr_b[u];
        default: source3 = corr_b[u+4];
      endcase
      operand3[u] = operand_quadrature3 ? source3[2*ACC_BITS-1:ACC_BITS] : source3[ACC_BITS-1:0];
    end
  end

  function automatic void mismatch(string what);
    mismatches++;
    if (mismatches <= 4) begin
      $display("REVIEW STAGED %s: %s (at %0.1f ns)", NAME, what, $realtime);
    end
  endfunction

  // the rounding of each component by half and phase, from release 3.0's selection and rounding
  logic signed [15:0] expected_round [2][1:4][4];
  bit known_round [2][1:4];

  int metric_edges = 0;
  always @(posedge metric_clk) metric_edges++;

  int edges_before = 0;
  logic [6:1] phase_before = '0;
  logic half_before = 1'b0;
  logic [3:0][ACC_BITS-1:0] operand3_before;
  logic [3:0][15:0] rounded_before;
  logic [SHIFT_BITS-1:0] shift_before;

  always @(negedge clk) begin
    if (rst_n !== 1'b1 || !enable) begin
      foreach (known_round[h, k]) begin
        known_round[h][k] = 1'b0;
      end
    end else begin
      // operands in every cycle where the rounding or the cancel unit takes them
      if (phase[4:1] != '0 || step[2:0] != '0) begin
        operand_checks++;
        for (int u = 0; u < 4; u++) begin
          if (operand[u] !== operand3[u]) begin
            mismatch($sformatf("operand %0d is %h where release 3.0 selects %h (phase %b, step %b)", u, operand[u],
                               operand3[u], phase, step));
          end
        end
      end

      // rounding and squares loaded at the edge before
      if (metric_edges != edges_before) begin
        for (int k = 1; k <= 4; k++) begin
          if (phase_before[k]) begin
            round_checks++;
            shifts_seen[shift_before] = 1'b1;
            for (int u = 0; u < 4; u++) begin
              logic signed [15:0] expected;
              expected = round_release3(operand3_before[u], shift_before, 1'b1);
              expected_round[half_before][k][u] = expected;
              if (rounded[u] !== expected) begin
                mismatch($sformatf("unit %0d rounded %h in phase %0d where release 3.0 gives %h (shift %0d)", u,
                                   rounded[u], k, expected, shift_before));
              end
            end
            known_round[half_before][k] = 1'b1;
          end
        end
        if (phase_before[5:2] != '0) begin
          square_checks++;
          for (int u = 0; u < 4; u++) begin
            if (32'(square[u]) !== square_of(rounded_before[u])) begin
              mismatch($sformatf("unit %0d square %h of %h", u, square[u], rounded_before[u]));
            end
          end
        end
      end

      // each beat is the sum of the four squares of its scales
      if (met_valid === 1'b1) begin
        int first;
        first = (met_quad === 1'b1) ? 3 : 1;
        if (known_round[0][first] && known_round[0][first+1] && known_round[1][first] && known_round[1][first+1]) begin
          beat_checks++;
          for (int u = 0; u < 4; u++) begin
            logic [31:0] expected;
            expected = square_of(expected_round[0][first][u]) + square_of(expected_round[0][first+1][u])
                     + square_of(expected_round[1][first][u]) + square_of(expected_round[1][first+1][u]);
            if (met_data[32*u +: 32] !== expected) begin
              mismatch($sformatf("metric of scale %0d is %h where release 3.0 gives %h", (met_quad === 1'b1) ? u + 4 : u,
                                 met_data[32*u +: 32], expected));
            end
          end
        end
      end

      // gains in the four steps of a cancellation
      if (step[0] === 1'b1) begin
        cancellations++;
      end
      if (step != '0) begin
        gain_checks++;
        if (selected_recip !== recip[scale]) begin
          mismatch($sformatf("step %b takes the energy %h where scale %0d has %h", step, selected_recip, scale, recip[scale]));
        end
        if (gain !== gain_release3(selected, selected_recip)) begin
          mismatch($sformatf("step %b gain %h where release 3.0 gives %h", step, gain, gain_release3(selected, selected_recip)));
        end
      end

      // replica byte of the cancelled scale
      if (data_subtract === 1'b1) begin
        replica_checks++;
        if (replica_byte !== replica_word[8*scale +: 8]) begin
          mismatch($sformatf("replica byte %h where scale %0d reads %h", replica_byte, scale, replica_word[8*scale +: 8]));
        end
      end

      // first-tap flag of every accumulating lane
      for (int l = 0; l < LANES; l++) begin
        if (lane_accumulate[l] === 1'b1) begin
          first_checks++;
          if (acc_first[l] !== stage_first) begin
            mismatch($sformatf("lane %0d first-tap flag %b where the pass engine's last stage holds %b", l, acc_first[l],
                               stage_first));
          end
        end
      end
    end

    edges_before = metric_edges;
    phase_before = phase;
    half_before = half;
    operand3_before = operand3;
    rounded_before = rounded;
    shift_before = shift;
  end

endmodule
