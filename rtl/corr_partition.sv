module corr_partition
  import morwell_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   smp_valid,
  input  logic [23:0]            smp_a,
  input  logic [23:0]            smp_b,
  input  logic                   pass_start,
  input  logic [3:0]             pass_shift,
  output logic                   pass_busy,
  output logic                   met_valid,
  output logic                   met_quad,
  output logic [127:0]           met_data,
  input  logic                   cxl_valid,
  input  logic [2:0]             cxl_scale,
  input  logic                   cfg_valid,
  input  logic                   cfg_write,
  input  logic [10:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ready,
  output logic [31:0]            cfg_rdata,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic [2:0]             bist_fail,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int CORR_BITS = 2 * ACC_BITS;

  // partition input registers
  logic                  search_start;
  logic                  cancel_start;
  logic [2:0]            cancel_scale;
  logic [SHIFT_BITS-1:0] shift;
  logic                  pass_active;

  // pass engine
  logic                  read_a;
  logic                  read_b;
  logic                  read_replica;
  logic [8:0]            read_tap;
  logic                  data_valid;
  logic                  data_half;
  logic                  data_subtract;
  logic [GROUP_BITS-1:0] data_group;
  logic                  write_a;
  logic                  write_b;
  logic [8:0]            write_tap;
  logic [LANES-1:0]      lane_active;
  logic [LANES-1:0]      lane_accumulate;
  logic                  next_first;
  logic                  acc_last;
  logic                  acc_half;
  logic [GROUP_BITS-1:0] acc_group;
  logic                  a_done;
  logic                  b_done;

  // history and replica
  logic [31:0] history_a;
  logic [31:0] history_b;
  logic [31:0] residual;
  logic        clearing;
  logic        clear_last;
  logic        replica_en;
  logic        replica_we;
  logic [8:0]  replica_addr;
  logic [63:0] replica_rdata;
  logic        config_replica_en;
  logic        config_replica_we;
  logic [8:0]  config_replica_addr;
  logic [63:0] config_replica_wdata;
  logic [63:0] config_replica_wmask;

  // correlations kept until the decision, by scale
  logic [LANES-1:0][GROUPS-1:0][CORR_BITS-1:0] lane_kept_a;
  logic [LANES-1:0][GROUPS-1:0][CORR_BITS-1:0] lane_kept_b;
  logic [SCALES-1:0][CORR_BITS-1:0]            corr_a;
  logic [SCALES-1:0][CORR_BITS-1:0]            corr_b;
  logic [SCALES-1:0][RECIP_BITS-1:0]           recip;
  logic [SCALES-1:0][ACC_BITS-1:0]             first_operand;
  logic [3:0][ACC_BITS-1:0]                    operand;
  logic [2:0]                                  select_scale;
  logic                                        select_valid;
  logic                                        select_half;
  logic                                        select_upper;
  logic                                        select_quadrature;

  // lane input registers, one for each pair of neighbouring lanes
  localparam int SAMPLE_REGS = (LANES + 1) / 2;
  logic [SAMPLE_REGS-1:0][31:0] lane_sample;

  // memory BIST ports
  logic        bist_history_a_en;
  logic        bist_history_a_men;
  logic        bist_history_a_wen;
  logic        bist_history_a_ren;
  logic [8:0]  bist_history_a_addr;
  logic [31:0] bist_history_a_din;
  logic [31:0] bist_history_a_dout;
  logic        bist_history_b_en;
  logic        bist_history_b_men;
  logic        bist_history_b_wen;
  logic        bist_history_b_ren;
  logic [8:0]  bist_history_b_addr;
  logic [31:0] bist_history_b_din;
  logic [31:0] bist_history_b_dout;
  logic        bist_replica_en;
  logic        bist_replica_men;
  logic        bist_replica_wen;
  logic        bist_replica_ren;
  logic [8:0]  bist_replica_addr;
  logic [63:0] bist_replica_din;
  logic [63:0] bist_replica_dout;

  logic test_unused;

  // pass requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start <= 1'b0;
      cancel_start <= 1'b0;
      cancel_scale <= '0;
      shift <= '0;
    end else begin
      search_start <= pass_start;
      cancel_start <= cxl_valid;
      shift <= pass_shift;
      if (cxl_valid) begin
        cancel_scale <= cxl_scale;
      end
    end
  end

  // busy from the request to the last metric beat, and while history clears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_busy <= 1'b1;
    end else begin
      pass_active <= pass_start || cxl_valid || (pass_active && !(met_valid && met_quad));
      pass_busy <= pass_start || cxl_valid || (pass_active && !(met_valid && met_quad)) ||
                   (clearing && !clear_last);
    end
  end

  corr_pass_engine u_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (search_start || cancel_start),
    .cancel          (cancel_start),
    .read_a          (read_a),
    .read_b          (read_b),
    .read_replica    (read_replica),
    .read_tap        (read_tap),
    .data_valid      (data_valid),
    .data_half       (data_half),
    .data_subtract   (data_subtract),
    .data_group      (data_group),
    .write_a         (write_a),
    .write_b         (write_b),
    .write_tap       (write_tap),
    .lane_active     (lane_active),
    .lane_accumulate (lane_accumulate),
    .next_first      (next_first),
    .acc_last        (acc_last),
    .acc_half        (acc_half),
    .acc_group       (acc_group),
    .a_done          (a_done),
    .b_done          (b_done)
  );

  corr_history u_history (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .smp_valid   (smp_valid),
    .smp_a       (smp_a),
    .smp_b       (smp_b),
    .read_a      (read_a),
    .read_b      (read_b),
    .read_tap    (read_tap),
    .read_data_a (history_a),
    .read_data_b (history_b),
    .write_a     (write_a),
    .write_b     (write_b),
    .write_tap   (write_tap),
    .write_data  (residual),
    .clearing    (clearing),
    .clear_last  (clear_last),
    .bist_a_en   (bist_history_a_en),
    .bist_a_men  (bist_history_a_men),
    .bist_a_wen  (bist_history_a_wen),
    .bist_a_ren  (bist_history_a_ren),
    .bist_a_addr (bist_history_a_addr),
    .bist_a_din  (bist_history_a_din),
    .bist_a_dout (bist_history_a_dout),
    .bist_b_en   (bist_history_b_en),
    .bist_b_men  (bist_history_b_men),
    .bist_b_wen  (bist_history_b_wen),
    .bist_b_ren  (bist_history_b_ren),
    .bist_b_addr (bist_history_b_addr),
    .bist_b_din  (bist_history_b_din),
    .bist_b_dout (bist_history_b_dout)
  );

  // replica: read by the pass engine, loaded by configuration between passes
  assign replica_en = read_replica || config_replica_en;
  assign replica_we = config_replica_en && config_replica_we;
  assign replica_addr = read_replica ? read_tap : config_replica_addr;

  sram_replica u_replica (
    .clk       (clk),
    .scan_en   (scan_en),
    .en        (replica_en),
    .we        (replica_we),
    .addr      (replica_addr),
    .wdata     (config_replica_wdata),
    .wmask     (config_replica_wmask),
    .rdata     (replica_rdata),
    .bist_en   (bist_replica_en),
    .bist_men  (bist_replica_men),
    .bist_wen  (bist_replica_wen),
    .bist_ren  (bist_replica_ren),
    .bist_addr (bist_replica_addr),
    .bist_din  (bist_replica_din),
    .bist_dout (bist_replica_dout)
  );

  // the first correlation for the gains is selected with the scale from the port
  assign select_scale = cxl_scale;

  corr_cancel u_cancel (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .select            (cxl_valid),
    .select_scale      (select_scale),
    .scale             (cancel_scale),
    .first_operand     (first_operand),
    .operand           (operand),
    .select_valid      (select_valid),
    .select_half       (select_half),
    .select_upper      (select_upper),
    .select_quadrature (select_quadrature),
    .recip             (recip),
    .data_valid        (data_valid),
    .data_half         (data_half),
    .data_subtract     (data_subtract),
    .history_a         (history_a),
    .history_b         (history_b),
    .replica_word      (replica_rdata),
    .residual          (residual)
  );

  // the residual crosses the partition to the lanes, so it is registered beside them. A register
  // serves two neighbouring lanes, and runs whenever the first of them does.
  for (genvar r = 0; r < SAMPLE_REGS; r++) begin : g_sample
    logic sample_clk;

    clock_gate u_gate (
      .clk     (clk),
      .en      (lane_active[2*r]),
      .test_en (scan_en || !rst_n),
      .gclk    (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      lane_sample[r] <= residual;
    end
  end

  // lane l of group g serves scale g*LANES+l
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    corr_lane #(
      .LANE (l)
    ) u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .active        (lane_active[l]),
      .accumulate    (lane_accumulate[l]),
      .replica_word  (replica_rdata),
      .replica_group (data_group),
      .sample        (lane_sample[l/2]),
      .next_first    (next_first),
      .acc_last      (acc_last),
      .acc_half      (acc_half),
      .acc_group     (acc_group),
      .kept_a        (lane_kept_a[l]),
      .kept_b        (lane_kept_b[l])
    );
  end

  for (genvar s = 0; s < SCALES; s++) begin : g_scale
    assign corr_a[s] = lane_kept_a[s % LANES][s / LANES];
    assign corr_b[s] = lane_kept_b[s % LANES][s / LANES];
    assign first_operand[s] = corr_a[s][ACC_BITS-1:0];
  end

  corr_metric u_metric (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .shift             (shift),
    .corr_a            (corr_a),
    .corr_b            (corr_b),
    .a_done            (a_done),
    .b_done            (b_done),
    .select_valid      (select_valid),
    .select_half       (select_half),
    .select_upper      (select_upper),
    .select_quadrature (select_quadrature),
    .operand           (operand),
    .met_valid         (met_valid),
    .met_quad          (met_quad),
    .met_data          (met_data)
  );

  corr_config u_config (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready),
    .cfg_rdata     (cfg_rdata),
    .recip         (recip),
    .replica_en    (config_replica_en),
    .replica_we    (config_replica_we),
    .replica_addr  (config_replica_addr),
    .replica_wdata (config_replica_wdata),
    .replica_wmask (config_replica_wmask),
    .replica_rdata (replica_rdata)
  );

  corr_bist u_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .history_a_en   (bist_history_a_en),
    .history_a_men  (bist_history_a_men),
    .history_a_wen  (bist_history_a_wen),
    .history_a_ren  (bist_history_a_ren),
    .history_a_addr (bist_history_a_addr),
    .history_a_din  (bist_history_a_din),
    .history_a_dout (bist_history_a_dout),
    .history_b_en   (bist_history_b_en),
    .history_b_men  (bist_history_b_men),
    .history_b_wen  (bist_history_b_wen),
    .history_b_ren  (bist_history_b_ren),
    .history_b_addr (bist_history_b_addr),
    .history_b_din  (bist_history_b_din),
    .history_b_dout (bist_history_b_dout),
    .replica_en     (bist_replica_en),
    .replica_men    (bist_replica_men),
    .replica_wen    (bist_replica_wen),
    .replica_ren    (bist_replica_ren),
    .replica_addr   (bist_replica_addr),
    .replica_din    (bist_replica_din),
    .replica_dout   (bist_replica_dout)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;
  assign test_unused = test_mode ^ (^scan_in);

  // requests come only while the partition is idle
  assert property (@(posedge clk) disable iff (!rst_n)
                   (pass_start || cxl_valid || smp_valid || cfg_valid || bist_start) |-> !pass_busy)
    else $error("request while the partition is busy");
  assert property (@(posedge clk) disable iff (!rst_n)
                   $onehot0({pass_start, cxl_valid, smp_valid, bist_start}))
    else $error("two requests in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) !(read_replica && config_replica_en))
    else $error("replica read by a pass and by configuration at once");

endmodule
