module corr_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [2:0]  bist_fail,
  output logic        history_a_en,
  output logic        history_a_men,
  output logic        history_a_wen,
  output logic        history_a_ren,
  output logic [8:0]  history_a_addr,
  output logic [31:0] history_a_din,
  input  logic [31:0] history_a_dout,
  output logic        history_b_en,
  output logic        history_b_men,
  output logic        history_b_wen,
  output logic        history_b_ren,
  output logic [8:0]  history_b_addr,
  output logic [31:0] history_b_din,
  input  logic [31:0] history_b_dout,
  output logic        replica_en,
  output logic        replica_men,
  output logic        replica_wen,
  output logic        replica_ren,
  output logic [8:0]  replica_addr,
  output logic [63:0] replica_din,
  input  logic [63:0] replica_dout
);

  logic       engine_clk;
  logic       start;
  logic [2:0] busy;
  logic [2:0] done;
  logic [2:0] fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= bist_start;
    end
  end

  // the engines hold their results while their clock is stopped
  clock_gate u_gate (
    .clk     (clk),
    .en      (start || (busy != '0)),
    .test_en (scan_en || !rst_n),
    .gclk    (engine_clk)
  );

  mbist_march #(
    .AW (9),
    .DW (32)
  ) u_history_a (
    .clk       (engine_clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (busy[0]),
    .done      (done[0]),
    .fail      (fail[0]),
    .bist_en   (history_a_en),
    .bist_men  (history_a_men),
    .bist_wen  (history_a_wen),
    .bist_ren  (history_a_ren),
    .bist_addr (history_a_addr),
    .bist_din  (history_a_din),
    .bist_dout (history_a_dout)
  );

  mbist_march #(
    .AW (9),
    .DW (32)
  ) u_history_b (
    .clk       (engine_clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (busy[1]),
    .done      (done[1]),
    .fail      (fail[1]),
    .bist_en   (history_b_en),
    .bist_men  (history_b_men),
    .bist_wen  (history_b_wen),
    .bist_ren  (history_b_ren),
    .bist_addr (history_b_addr),
    .bist_din  (history_b_din),
    .bist_dout (history_b_dout)
  );

  mbist_march #(
    .AW (9),
    .DW (64)
  ) u_replica (
    .clk       (engine_clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (busy[2]),
    .done      (done[2]),
    .fail      (fail[2]),
    .bist_en   (replica_en),
    .bist_men  (replica_men),
    .bist_wen  (replica_wen),
    .bist_ren  (replica_ren),
    .bist_addr (replica_addr),
    .bist_din  (replica_din),
    .bist_dout (replica_dout)
  );

  // done drops with the start request, so a stale result is never seen as the new one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= !bist_start && !start && (&done);
      bist_fail <= fail;
    end
  end

endmodule
