module corr_pass_engine
  import morwell_pkg::*;
#(
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic                  cancel,
  output logic                  read_a,
  output logic                  read_b,
  output logic                  read_replica,
  output logic [8:0]            read_tap,
  output logic                  data_valid,
  output logic                  data_half,
  output logic                  data_subtract,
  output logic [GROUP_BITS-1:0] data_group,
  output logic                  write_a,
  output logic                  write_b,
  output logic [8:0]            write_tap,
  output logic [LANES-1:0]      lane_active,
  output logic [LANES-1:0]      lane_accumulate,
  output logic                  next_first,
  output logic                  acc_last,
  output logic                  acc_half,
  output logic [GROUP_BITS-1:0] acc_group,
  output logic                  a_done,
  output logic                  b_done
);

  localparam int COUNT_BITS = $clog2(PASS_CYCLES);
  localparam int LAST_STAGE = 4;

  typedef struct packed {
    logic                  valid;
    logic                  half;
    logic [GROUP_BITS-1:0] group;
    logic                  first;
    logic                  last;
    logic                  subtract;
  } stage_t;

  logic                  gclk;
  logic                  engine_active;
  logic                  running;
  logic                  cancel_pass;
  logic [COUNT_BITS-1:0] count;
  stage_t                issue;
  stage_t                stage [1:LAST_STAGE];

  function automatic logic lane_used(input int lane, input logic [GROUP_BITS-1:0] group);
    return (int'(group) * LANES + lane) < SCALES;
  endfunction

  assign engine_active = start || running || stage[1].valid || stage[2].valid ||
                         stage[3].valid || stage[4].valid;

  clock_gate u_gate (
    .clk     (clk),
    .en      (engine_active),
    .test_en (scan_en || !rst_n),
    .gclk    (gclk)
  );

  // taps 0..511 of hydrophone A, then of B, one group after the other
  assign issue.valid = start || running;
  assign issue.half = count[9];
  assign issue.first = (count[8:0] == 9'd0);
  assign issue.last = (count[8:0] == 9'd511);
  assign issue.subtract = (start ? cancel : cancel_pass) && (issue.group == '0);

  if (GROUPS > 1) begin : g_groups
    assign issue.group = count[COUNT_BITS-1:10];
  end else begin : g_one_group
    assign issue.group = '0;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cancel_pass <= 1'b0;
      count <= '0;
    end else begin
      if (start) begin
        cancel_pass <= cancel;
      end
      if (issue.valid) begin
        if (count == COUNT_BITS'(PASS_CYCLES - 1)) begin
          running <= 1'b0;
          count <= '0;
        end else begin
          running <= 1'b1;
          count <= count + 1'b1;
        end
      end
    end
  end

  // pipeline stages 1 read, 2 data, 3 residual, write back and lane input, 4 multiply and accumulate
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= LAST_STAGE; s++) begin
        stage[s] <= '0;
      end
    end else begin
      stage[1] <= issue;
      for (int s = 2; s <= LAST_STAGE; s++) begin
        stage[s] <= stage[s-1];
      end
    end
  end

  // residual write address offset, back at zero after every pass
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_tap <= '0;
    end else if (stage[3].valid) begin
      write_tap <= write_tap + 1'b1;
    end
  end

  assign read_a = issue.valid && !issue.half;
  assign read_b = issue.valid && issue.half;
  assign read_replica = issue.valid;
  assign read_tap = count[8:0];

  assign data_valid = stage[2].valid;
  assign data_half = stage[2].half;
  assign data_subtract = stage[2].subtract;
  assign data_group = stage[2].group;

  assign write_a = stage[3].valid && stage[3].subtract && !stage[3].half;
  assign write_b = stage[3].valid && stage[3].subtract && stage[3].half;

  assign next_first = stage[3].first;
  assign acc_last = stage[4].last;
  assign acc_half = stage[4].half;
  assign acc_group = stage[4].group;

  assign a_done = stage[4].valid && stage[4].last && !stage[4].half &&
                  (stage[4].group == GROUP_BITS'(GROUPS - 1));
  assign b_done = stage[4].valid && stage[4].last && stage[4].half &&
                  (stage[4].group == GROUP_BITS'(GROUPS - 1));

  // a lane's input registers run while stages 2 and 3 hold a tap of a group in which it has a
  // scale, and its accumulator only while stage 4 does
  for (genvar l = 0; l < LANES; l++) begin : g_lane_active
    assign lane_active[l] = (stage[2].valid && lane_used(l, stage[2].group)) ||
                            (stage[3].valid && lane_used(l, stage[3].group));
    assign lane_accumulate[l] = stage[4].valid && lane_used(l, stage[4].group);
  end

  // one pass at a time
  assert property (@(posedge clk) disable iff (!rst_n) start |-> !running)
    else $error("pass started while the engine runs");

endmodule
