module drop_count_check
  import morwell_pkg::*;
#(
  parameter bit FROM_RESET = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rpt_push,
  input  logic [63:0] rpt_word,
  input  logic        rpt_ready,
  input  logic        bist_hold,
  input  logic        bist_start
);

  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_out_empty;
  logic        st_queue_empty;
  logic [15:0] drop_count;
  logic        que_bist_done;
  logic [1:0]  que_bist_fail;
  logic        input_valid;
  logic [8:0]  queue_occupancy;
  logic        drop;
  logic        gate_en;
  logic [36:0] queue_state;

  report_queue_probe u_probe (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rpt_push       (rpt_push),
    .rpt_word       (rpt_word),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_ready      (rpt_ready),
    .bist_hold      (bist_hold),
    .rpt_out_empty  (rpt_out_empty),
    .st_queue_empty (st_queue_empty),
    .st_drop_count  (drop_count),
    .bist_start     (bist_start),
    .que_bist_done  (que_bist_done),
    .que_bist_fail  (que_bist_fail),
    .input_valid    (input_valid),
    .occupancy      (queue_occupancy),
    .drop           (drop),
    .gate_en        (gate_en),
    .queue_state    (queue_state)
  );

  // previous cycle
  logic        started = 1'b0;
  logic        reset_before;
  logic        drop_before;
  logic [15:0] count_before;
  logic        gate_before;
  logic [36:0] state_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= !rst_n;
    drop_before <= drop;
    count_before <= drop_count;
    gate_before <= gate_en;
    state_before <= queue_state;
  end

  // The proof passes every clock edge to the queue (tests/formal/clock_gate_cell_open.sv), so that it stays
  // in one clock. Its unit gate is safe if the queue's state never changes at an edge that the gate would stop.
  always_comb begin
    if (started && rst_n && !reset_before && !gate_before) begin
      gate_closed_holds: assert (queue_state == state_before);
    end
  end

  // drop counter
  always_comb begin
    if (!rst_n) begin
      cleared: assert (drop_count == 16'd0);
    end else if (started && reset_before) begin
      released: assert (drop_count == 16'd0);
    end else if (started && drop_before && count_before != 16'hffff) begin
      counted: assert (drop_count == count_before + 16'd1);
    end else if (started && drop_before) begin
      saturated: assert (drop_count == 16'hffff);
    end else if (started) begin
      held: assert (drop_count == count_before);
    end
  end

  // queue fill as the ports see it, with the report at the output counted
  logic       arriving;
  logic [8:0] reports_held;
  logic       entered;
  logic       taken;

  assign entered = arriving && reports_held != 9'(QUEUE_DEPTH);
  assign taken = rpt_valid && rpt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving <= 1'b0;
      reports_held <= '0;
    end else begin
      arriving <= rpt_push;
      reports_held <= reports_held + 9'(entered) - 9'(taken);
    end
  end

  // Only a start in reset puts this model in step with the queue, so a start from any state leaves
  // these checks out.
  if (FROM_RESET) begin : g_from_reset
    always_comb begin
      if (!started) begin
        start_in_reset: assume (!rst_n);
      end

      if (rst_n) begin
        full_drop: assert (drop == (arriving && reports_held == 9'(QUEUE_DEPTH)));

        // lemmas for the induction
        same_arrival: assert (input_valid == arriving);
        same_occupancy: assert (queue_occupancy == reports_held);
        within_depth: assert (reports_held <= 9'(QUEUE_DEPTH));
        output_counted: assert (!rpt_valid || reports_held != '0);
      end
    end
  end

endmodule
