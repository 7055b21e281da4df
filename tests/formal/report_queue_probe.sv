module report_queue_probe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rpt_push,
  input  logic [63:0] rpt_word,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,
  input  logic        bist_hold,
  output logic        rpt_out_empty,
  output logic        st_queue_empty,
  output logic [15:0] st_drop_count,
  input  logic        bist_start,
  output logic        que_bist_done,
  output logic [1:0]  que_bist_fail,
  output logic        input_valid,
  output logic [8:0]  occupancy,
  output logic        drop,
  output logic        gate_en,
  output logic [36:0] queue_state
);

  top_report_queue u_queue (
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
    .st_drop_count  (st_drop_count),
    .bist_start     (bist_start),
    .que_bist_done  (que_bist_done),
    .que_bist_fail  (que_bist_fail),
    .que_clk_en     (gate_en)
  );

  assign input_valid = u_queue.in_valid;
  assign occupancy = u_queue.occupancy;
  assign drop = u_queue.drop;
  assign queue_state = {u_queue.in_valid, u_queue.write_ptr, u_queue.read_ptr, u_queue.read_wait, u_queue.rpt_valid,
                        u_queue.st_drop_count};

endmodule
