module top_bist_ctrl
  import morwell_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    tck_up_clk,
  input  logic                    bist_req,
  output logic                    bist_ack,
  output logic                    bist_done,
  output logic                    bist_running,
  output logic [17:0]             bist_fail_flags,
  output logic                    bist_hold,
  output logic                    bist_run,
  output logic                    bist_start,
  input  logic                    dp_idle,
  input  logic                    rf_idle,
  input  logic [PARTITIONS-1:0]   part_bist_done,
  input  logic [3*PARTITIONS-1:0] part_bist_fail,
  input  logic                    ctx_bist_done,
  input  logic [3:0]              ctx_bist_fail,
  input  logic                    que_bist_done,
  input  logic [1:0]              que_bist_fail,
  output logic                    core_soft_reset,
  output logic                    bist_clk_en,
  output logic                    bist_wake
);

  localparam logic [4:0] SETTLE_CYCLES = 5'd3;
  localparam logic [4:0] RESET_CYCLES = 5'd31;

  typedef enum logic [1:0] {
    B_IDLE,
    B_HOLD,
    B_RUN,
    B_RESET
  } bstate_t;

  bstate_t    state;
  logic [4:0] count;
  logic       req_clk;
  logic       accept;
  logic       all_done;

  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_req),
    .q     (req_clk)
  );

  // the acknowledge follows the request, so a request that arrives while a test runs is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ack <= 1'b0;
    end else begin
      bist_ack <= req_clk & tck_up_clk;
    end
  end

  assign accept = req_clk && tck_up_clk && !bist_ack && (state == B_IDLE);
  assign bist_wake = req_clk && !bist_ack;
  assign all_done = (&part_bist_done) && ctx_bist_done && que_bist_done;

  // unit clock: open from the request until the test's closing reset is over
  logic bist_clk;

  unit_clock_gate u_unit_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .cause     (accept || state != B_IDLE || bist_start),
    .hold_open (1'b0),
    .en        (bist_clk_en),
    .gclk      (bist_clk)
  );

  // test sequence
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= B_IDLE;
      count <= '0;
      bist_done <= 1'b0;
      bist_running <= 1'b0;
      bist_hold <= 1'b0;
      bist_run <= 1'b0;
      bist_start <= 1'b0;
      core_soft_reset <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      case (state)
        B_IDLE: begin
          if (accept) begin
            state <= B_HOLD;
            count <= '0;
            bist_done <= 1'b0;
            bist_running <= 1'b1;
            bist_hold <= 1'b1;
          end
        end

        // idle flags are trusted only a few cycles after the hold, so a period or access started
        // in the same cycle as the hold is seen as busy
        B_HOLD: begin
          if (count != SETTLE_CYCLES) begin
            count <= count + 5'd1;
          end else if (dp_idle && rf_idle) begin
            state <= B_RUN;
            count <= '0;
            bist_run <= 1'b1;
            bist_start <= 1'b1;
          end
        end

        B_RUN: begin
          if (count != SETTLE_CYCLES) begin
            count <= count + 5'd1;
          end else if (all_done) begin
            state <= B_RESET;
            count <= '0;
            bist_run <= 1'b0;
            core_soft_reset <= 1'b1;
          end
        end

        B_RESET: begin
          if (count != RESET_CYCLES) begin
            count <= count + 5'd1;
          end else begin
            state <= B_IDLE;
            core_soft_reset <= 1'b0;
            bist_hold <= 1'b0;
            bist_running <= 1'b0;
            bist_done <= 1'b1;
          end
        end

        default: state <= B_IDLE;
      endcase
    end
  end

  // the result register needs no reset, because the tap reads it only while done is high
  always_ff @(posedge bist_clk) begin
    if (state == B_RUN && count == SETTLE_CYCLES && all_done) begin
      bist_fail_flags <= {que_bist_fail, ctx_bist_fail, part_bist_fail};
    end
  end

endmodule
