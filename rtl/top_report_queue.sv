module top_report_queue
  import morwell_pkg::*;
(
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
  output logic        que_clk_en
);

  localparam int PTR_BITS = $clog2(QUEUE_DEPTH) + 1;
  localparam int ADDR_BITS = PTR_BITS - 1;

  // input register, between the context engine and the queue macros
  logic        in_valid;
  logic        in_clk;
  logic [63:0] in_data;
  logic        que_clk;
  logic        que_cause;

  always_ff @(posedge que_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rpt_push;
    end
  end

  clock_gate u_in_gate (
    .clk     (que_clk),
    .en      (rpt_push),
    .test_en (scan_en || !rst_n),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= rpt_word;
  end

  // occupancy counts the report in the output register too. It is formed from the pointers, so that the
  // late rpt_ready from the port only clears rpt_valid.
  logic [PTR_BITS-1:0] occupancy;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic                full;
  logic                write;
  logic                drop;
  logic                taken;

  assign occupancy = write_ptr - read_ptr + PTR_BITS'(rpt_valid);
  assign full = occupancy == PTR_BITS'(QUEUE_DEPTH);
  assign write = in_valid & ~full;
  assign drop = in_valid & full;
  assign taken = rpt_valid & rpt_ready;

  always_ff @(posedge que_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      st_drop_count <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (drop && st_drop_count != 16'hffff) begin
        st_drop_count <= st_drop_count + 16'd1;
      end
    end
  end

  // one read in flight at a time, and the read pointer moves when the data lands. The macros' read
  // registers hold the word until the next read, so they are the output register.
  logic        read_issue;
  logic        read_wait;
  logic        land;

  assign read_issue = ~rpt_valid & ~read_wait & (read_ptr != write_ptr) & ~bist_hold;
  assign land = read_wait & ~bist_hold;

  always_ff @(posedge que_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      read_ptr <= '0;
      rpt_valid <= 1'b0;
    end else begin
      read_wait <= read_issue;
      if (land) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (land) begin
        rpt_valid <= 1'b1;
      end else if (taken) begin
        rpt_valid <= 1'b0;
      end
    end
  end

  // macros and their test engine
  logic              mbist_en;
  logic              mbist_men;
  logic              mbist_wen;
  logic              mbist_ren;
  logic [7:0]        mbist_addr;
  logic [31:0]       mbist_din;
  logic [1:0][31:0]  mbist_dout;
  logic              mbist_busy;
  logic [1:0][31:0]  half_rdata;

  for (genvar k = 0; k < 2; k++) begin : g_macro
    sram_queue u_sram (
      .clk       (que_clk),
      .scan_en   (scan_en),
      .rd_en     (read_issue),
      .rd_addr   (read_ptr[ADDR_BITS-1:0]),
      .rd_data   (half_rdata[k]),
      .wr_en     (write),
      .wr_addr   (write_ptr[ADDR_BITS-1:0]),
      .wr_data   (in_data[32*k+:32]),
      .bist_en   (mbist_en),
      .bist_men  (mbist_men),
      .bist_wen  (mbist_wen),
      .bist_ren  (mbist_ren),
      .bist_addr (mbist_addr),
      .bist_din  (mbist_din),
      .bist_dout (mbist_dout[k])
    );
  end

  mbist_march #(
    .AW    (8),
    .DW    (32),
    .PORTS (2)
  ) u_mbist (
    .clk       (que_clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .busy      (mbist_busy),
    .done      (que_bist_done),
    .fail      (que_bist_fail),
    .bist_en   (mbist_en),
    .bist_men  (mbist_men),
    .bist_wen  (mbist_wen),
    .bist_ren  (mbist_ren),
    .bist_addr (mbist_addr),
    .bist_din  (mbist_din),
    .bist_dout (mbist_dout)
  );

  assign rpt_data = half_rdata;

  // unit clock: open while a report is on its way in, in the queue or at the port, and while the test
  // engine runs
  assign que_cause = rpt_push || in_valid || read_wait || rpt_valid || read_ptr != write_ptr || mbist_busy;

  unit_clock_gate u_unit_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .cause     (que_cause),
    .hold_open (bist_hold),
    .en        (que_clk_en),
    .gclk      (que_clk)
  );

  assign rpt_out_empty = ~rpt_valid & ~read_wait;
  assign st_queue_empty = (occupancy == '0) & ~in_valid;

  data_held: assert property (@(posedge clk) disable iff (!rst_n)
    rpt_valid && !rpt_ready |=> rpt_valid && $stable(rpt_data));
  no_access_in_test: assert property (@(posedge clk) disable iff (!rst_n)
    mbist_busy |-> !write && !read_issue && !read_wait && !rpt_valid);
  never_over: assert property (@(posedge clk) disable iff (!rst_n) occupancy <= PTR_BITS'(QUEUE_DEPTH));

endmodule
