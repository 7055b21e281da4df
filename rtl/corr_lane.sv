module corr_lane
  import morwell_pkg::*;
#(
  parameter int LANE = 0,
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1,
  localparam int CORR_BITS = 2 * ACC_BITS
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             active,
  input  logic                             accumulate,
  input  logic [63:0]                      replica_word,
  input  logic [GROUP_BITS-1:0]            replica_group,
  input  logic [31:0]                      sample,
  input  logic                             next_first,
  input  logic                             acc_last,
  input  logic                             acc_half,
  input  logic [GROUP_BITS-1:0]            acc_group,
  output logic [GROUPS-1:0][CORR_BITS-1:0] kept_a,
  output logic [GROUPS-1:0][CORR_BITS-1:0] kept_b
);

  localparam int PRODUCT_BITS = SAMPLE_BITS + 5;

  logic input_clk;
  logic acc_clk;

  logic [7:0] replica_byte;
  logic [7:0] replica_delay1;
  logic [7:0] replica_delay2;
  logic       acc_first;

  logic signed [SAMPLE_BITS-1:0]  sample_i;
  logic signed [SAMPLE_BITS-1:0]  sample_q;
  logic signed [3:0]              replica_i;
  logic signed [3:0]              replica_q;
  logic signed [PRODUCT_BITS-1:0] product_i;
  logic signed [PRODUCT_BITS-1:0] product_q;

  logic signed [ACC_BITS-1:0] acc_i;
  logic signed [ACC_BITS-1:0] acc_q;
  logic signed [ACC_BITS-1:0] base_i;
  logic signed [ACC_BITS-1:0] base_q;
  logic signed [ACC_BITS-1:0] sum_i;
  logic signed [ACC_BITS-1:0] sum_q;

  clock_gate u_gate (
    .clk     (clk),
    .en      (active),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  clock_gate u_acc_gate (
    .clk     (clk),
    .en      (accumulate),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  // replica byte of this lane's scale in the current group
  always_comb begin
    replica_byte = replica_word[8*LANE +: 8];
    for (int g = 1; g < GROUPS; g++) begin
      if (g * LANES + LANE < SCALES && replica_group == GROUP_BITS'(g)) begin
        replica_byte = replica_word[8*((g*LANES+LANE) % SCALES) +: 8];
      end
    end
  end

  // replica waits for the residual. The first-tap flag is registered in every lane, so that one
  // flag of the pass engine does not fan out to every accumulator bit.
  always_ff @(posedge input_clk) begin
    replica_delay1 <= replica_byte;
    replica_delay2 <= replica_delay1;
    acc_first <= next_first;
  end

  // sample times conjugated replica, accumulated in the same cycle
  assign sample_i = sample[15:0];
  assign sample_q = sample[31:16];
  assign replica_i = replica_delay2[3:0];
  assign replica_q = replica_delay2[7:4];

  assign product_i = sample_i * replica_i + sample_q * replica_q;
  assign product_q = sample_q * replica_i - sample_i * replica_q;

  assign base_i = acc_first ? '0 : acc_i;
  assign base_q = acc_first ? '0 : acc_q;
  assign sum_i = base_i + ACC_BITS'(product_i);
  assign sum_q = base_q + ACC_BITS'(product_q);

  always_ff @(posedge acc_clk) begin
    acc_i <= sum_i;
    acc_q <= sum_q;
  end

  // finished correlations, one set per group that has a scale on this lane. The
  // accumulator itself holds B's correlation of the lane's last group until the next
  // pass accumulates, which is after the cancel unit and the metric have read it.
  for (genvar g = 0; g < GROUPS; g++) begin : g_kept
    if (g * LANES + LANE < SCALES) begin : g_used
      logic                 kept_clk;
      logic [CORR_BITS-1:0] kept;

      clock_gate u_kept_gate (
        .clk     (clk),
        .en      (accumulate && acc_last && !acc_half && acc_group == GROUP_BITS'(g)),
        .test_en (scan_en),
        .gclk    (kept_clk)
      );

      always_ff @(posedge kept_clk) begin
        kept <= {sum_q, sum_i};
      end

      assign kept_a[g] = kept;
    end else begin : g_unused_a
      assign kept_a[g] = '0;
    end

    if ((g + 1) * LANES + LANE < SCALES) begin : g_earlier
      logic                 kept_clk;
      logic [CORR_BITS-1:0] kept;

      clock_gate u_kept_gate (
        .clk     (clk),
        .en      (accumulate && acc_last && acc_half && acc_group == GROUP_BITS'(g)),
        .test_en (scan_en),
        .gclk    (kept_clk)
      );

      always_ff @(posedge kept_clk) begin
        kept <= {sum_q, sum_i};
      end

      assign kept_b[g] = kept;
    end else if (g * LANES + LANE < SCALES) begin : g_last
      assign kept_b[g] = {acc_q, acc_i};
    end else begin : g_unused_b
      assign kept_b[g] = '0;
    end
  end

endmodule
