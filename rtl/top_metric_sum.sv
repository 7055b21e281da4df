module top_metric_sum
  import morwell_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [PARTITIONS-1:0]             part_met_valid,
  input  logic [PARTITIONS-1:0]             part_met_quad,
  input  logic [PARTITIONS*128-1:0]         part_met_data,
  output logic                              sum_valid,
  output logic                              sum_quad,
  output logic [SCALES*METRIC_BITS-1:0]     sum_metrics
);

  logic                                             in_valid;
  logic                                             in_quad;
  logic                                             in_clk;
  logic [PARTITIONS-1:0][3:0][PART_METRIC_BITS-1:0] in_metric;
  logic [3:0][METRIC_BITS-1:0]                      total;
  logic [1:0]                                       store_en;
  logic [1:0]                                       store_clk;
  logic [1:0][3:0][METRIC_BITS-1:0]                 store;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_quad <= 1'b0;
    end else begin
      in_valid <= part_met_valid[0];
      in_quad <= part_met_quad[0];
    end
  end

  clock_gate u_in_gate (
    .clk     (clk),
    .en      (part_met_valid[0]),
    .test_en (scan_en || !rst_n),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_metric <= part_met_data;
  end

  // four-way sum, one beat of four scales a cycle
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      total[k] = METRIC_BITS'(in_metric[0][k]) + METRIC_BITS'(in_metric[1][k])
                 + METRIC_BITS'(in_metric[2][k]) + METRIC_BITS'(in_metric[3][k]);
    end
  end

  // metrics of the pass, held until the next pass's beats
  assign store_en[0] = in_valid & ~in_quad;
  assign store_en[1] = in_valid & in_quad;

  for (genvar q = 0; q < 2; q++) begin : g_store
    clock_gate u_gate (
      .clk     (clk),
      .en      (store_en[q]),
      .test_en (scan_en || !rst_n),
      .gclk    (store_clk[q])
    );

    logic [3:0][METRIC_BITS-1:0] beat;

    always_ff @(posedge store_clk[q]) begin
      beat <= total;
    end

    assign store[q] = beat;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_quad <= 1'b0;
    end else begin
      sum_valid <= in_valid;
      sum_quad <= in_quad;
    end
  end

  assign sum_metrics = store;

  partitions_in_step: assert property (@(posedge clk) disable iff (!rst_n)
    (part_met_valid == '0 || part_met_valid == '1) && (!part_met_valid[0] || part_met_quad == '0 || part_met_quad == '1));

endmodule
