module first_drop_check (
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
    .drop           (drop)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // This claim must fail. Its trace fills the queue from reset up to the first drop.
  always_comb begin
    if (!started) begin
      start_in_reset: assume (!rst_n);
    end
    never_dropped: assert (!drop);
  end

endmodule
