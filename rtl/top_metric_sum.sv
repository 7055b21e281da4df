module top_metric_sum
  import morwell_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [PARTITIONS-1:0]             part_met_valid,
  input  logic [PARTITIONS-1:0]             part_met_quad,
  input  logic [PARTITIONS*128-1:0]         part_met_data,
  output logic                              sum_valid,
  output logic                              sum_quad,
  output logic [4*METRIC_BITS-1:0]          sum_data
);

  localparam int PAIR_BITS = PART_METRIC_BITS + 1;

  logic                                     in_valid;
  logic                                     in_quad;
  logic [PARTITIONS-1:0][3:0][PART_METRIC_BITS-1:0] in_metric;
  logic                                     pair_valid;
  logic                                     pair_quad;
  logic [3:0][PAIR_BITS-1:0]                pair_low;
  logic [3:0][PAIR_BITS-1:0]                pair_high;
  logic [3:0][METRIC_BITS-1:0]              total;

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

  always_ff @(posedge clk) begin
    if (part_met_valid[0]) begin
      in_metric <= part_met_data;
    end
  end

  // partitions 0+1 and 2+3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_quad <= 1'b0;
    end else begin
      pair_valid <= in_valid;
      pair_quad <= in_quad;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int k = 0; k < 4; k++) begin
        pair_low[k] <= PAIR_BITS'(in_metric[0][k]) + PAIR_BITS'(in_metric[1][k]);
        pair_high[k] <= PAIR_BITS'(in_metric[2][k]) + PAIR_BITS'(in_metric[3][k]);
      end
    end
  end

  // four-way sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_quad <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
      sum_quad <= pair_quad;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      for (int k = 0; k < 4; k++) begin
        total[k] <= METRIC_BITS'(pair_low[k]) + METRIC_BITS'(pair_high[k]);
      end
    end
  end

  assign sum_data = total;

  partitions_in_step: assert property (@(posedge clk) disable iff (!rst_n)
    (part_met_valid == '0 || part_met_valid == '1) && (!part_met_valid[0] || part_met_quad == '0 || part_met_quad == '1));

endmodule
