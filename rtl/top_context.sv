module top_context
  import morwell_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   det_valid,
  input  logic [2:0]             det_pass,
  input  logic [METRIC_BITS-1:0] det_metric,
  input  logic [31:0]            det_time,
  input  logic                   interp_valid,
  input  logic [11:0]            interp_scale,
  input  logic [15:0]            cfg_time_win,
  input  logic [11:0]            cfg_scale_win,
  output logic                   ctx_idle,
  output logic                   rpt_push,
  output logic [63:0]            rpt_word,
  output logic [CONTEXTS-1:0]    st_ctx_valid,
  input  logic                   ctxrd_req,
  input  logic [5:0]             ctxrd_index,
  input  logic [2:0]             ctxrd_word,
  output logic                   ctxrd_ack,
  output logic [31:0]            ctxrd_data,
  input  logic                   bist_start,
  output logic                   ctx_bist_done,
  output logic [3:0]             ctx_bist_fail
);

  localparam int LAST_CONTEXT = CONTEXTS - 1;

  // macro bits that hold a field; the others are tied off and never read
  localparam logic [3:0][63:0] FIELD_BITS = {
    {30'd0, {34{1'b1}}},
    {30'd0, {34{1'b1}}},
    {13'd0, {19{1'b1}}, 4'd0, {12{1'b1}}, 4'd0, {12{1'b1}}},
    {64{1'b1}}
  };

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    PICK,
    FETCH,
    FETCH_WAIT,
    WRITE,
    READ,
    READ_WAIT,
    READ_DATA
  } state_t;

  state_t state;

  // the detection record is copied at det_valid, because the set counter moves on at the next period.
  // The fraction is read from top_interp, which holds it until the next detection.
  logic                   det_pending;
  logic                   interp_pending;
  logic                   record_clk;
  logic [31:0]            time_now;
  logic [2:0]             pass_now;
  logic [METRIC_BITS-1:0] metric_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_pending <= 1'b0;
      interp_pending <= 1'b0;
    end else begin
      if (det_valid) begin
        det_pending <= 1'b1;
      end else if (state == PICK) begin
        det_pending <= 1'b0;
      end
      if (interp_valid) begin
        interp_pending <= 1'b1;
      end else if (state == PICK) begin
        interp_pending <= 1'b0;
      end
    end
  end

  clock_gate u_record_gate (
    .clk     (clk),
    .en      (det_valid),
    .test_en (scan_en || !rst_n),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    time_now <= det_time;
    pass_now <= det_pass;
    metric_now <= det_metric;
  end

  // macros, with one test engine for all four
  logic [3:0]        mem_en;
  logic              mem_we;
  logic [5:0]        mem_addr;
  logic [3:0][63:0]  mem_wdata;
  logic [3:0][63:0]  mem_wmask;
  logic [3:0][63:0]  mem_rdata;
  logic              mbist_en;
  logic              mbist_men;
  logic              mbist_wen;
  logic              mbist_ren;
  logic [5:0]        mbist_addr;
  logic [63:0]       mbist_din;
  logic [3:0][63:0]  mbist_dout;
  logic              mbist_busy;

  for (genvar k = 0; k < 4; k++) begin : g_macro
    sram_context u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .en        (mem_en[k]),
      .we        (mem_we),
      .addr      (mem_addr),
      .wdata     (mem_wdata[k] & FIELD_BITS[k]),
      .wmask     (mem_wmask[k] & FIELD_BITS[k]),
      .rdata     (mem_rdata[k]),
      .bist_en   (mbist_en),
      .bist_men  (mbist_men),
      .bist_wen  (mbist_wen),
      .bist_ren  (mbist_ren),
      .bist_addr (mbist_addr),
      .bist_din  (mbist_din & FIELD_BITS[k]),
      .bist_dout (mbist_dout[k])
    );
  end

  mbist_march #(
    .AW      (6),
    .DW      (64),
    .PORTS   (4),
    .CHECKED (FIELD_BITS)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .busy      (mbist_busy),
    .done      (ctx_bist_done),
    .fail      (ctx_bist_fail),
    .bist_en   (mbist_en),
    .bist_men  (mbist_men),
    .bist_wen  (mbist_wen),
    .bist_ren  (mbist_ren),
    .bist_addr (mbist_addr),
    .bist_din  (mbist_din),
    .bist_dout (mbist_dout)
  );

  // scan: read last_time and last_scale of every context
  logic       scan_issue;
  logic [5:0] scan_addr;
  logic       read_valid1;
  logic       read_valid2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_issue <= 1'b0;
      scan_addr <= '0;
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
    end else begin
      if (state == IDLE && det_pending && interp_pending) begin
        scan_issue <= 1'b1;
        scan_addr <= '0;
      end else if (scan_issue) begin
        scan_addr <= scan_addr + 6'd1;
        if (scan_addr == 6'(LAST_CONTEXT)) begin
          scan_issue <= 1'b0;
        end
      end
      read_valid1 <= scan_issue;
      read_valid2 <= read_valid1;
    end
  end

  // age and scale difference of the context read, in scan order
  logic        a_valid;
  logic [5:0]  a_index;
  logic        a_used;
  logic [31:0] a_age;
  logic [12:0] a_diff;
  logic [12:0] a_diff_magnitude;
  logic        a_near;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_index <= '0;
    end else begin
      a_valid <= read_valid2;
      if (state == IDLE) begin
        a_index <= '0;
      end else if (a_valid) begin
        a_index <= a_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    a_age <= time_now - mem_rdata[0][63:32];
    a_diff <= {interp_scale[11], interp_scale} - {mem_rdata[1][27], mem_rdata[1][27:16]};
  end

  assign a_used = st_ctx_valid[a_index];
  assign a_diff_magnitude = a_diff[12] ? -a_diff : a_diff;
  assign a_near = (a_age <= 32'(cfg_time_win)) && (a_diff_magnitude <= 13'(cfg_scale_win));

  // running choice: first match, first free, least recently matched
  logic        match_found;
  logic [5:0]  match_index;
  logic        free_found;
  logic [5:0]  free_index;
  logic        lru_found;
  logic [5:0]  lru_index;
  logic [31:0] lru_age;
  logic        lru_take;

  assign lru_take = a_valid && a_used && (!lru_found || a_age > lru_age);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_found <= 1'b0;
      free_found <= 1'b0;
      lru_found <= 1'b0;
    end else if (state == IDLE) begin
      match_found <= 1'b0;
      free_found <= 1'b0;
      lru_found <= 1'b0;
    end else if (a_valid) begin
      if (a_used && a_near) begin
        match_found <= 1'b1;
      end
      if (!a_used) begin
        free_found <= 1'b1;
      end
      if (a_used) begin
        lru_found <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid && a_used && a_near && !match_found) begin
      match_index <= a_index;
    end
    if (a_valid && !a_used && !free_found) begin
      free_index <= a_index;
    end
    if (lru_take) begin
      lru_index <= a_index;
      lru_age <= a_age;
    end
  end

  // chosen context
  logic                   pick_new;
  logic                   pick_reused;
  logic [5:0]             pick_index;
  logic [15:0]            hits_now;
  logic [METRIC_BITS-1:0] peak_now;
  logic [15:0]            hits_next;
  logic [METRIC_BITS-1:0] peak_next;

  always_ff @(posedge clk) begin
    if (state == PICK) begin
      pick_new <= !match_found;
      pick_reused <= !match_found && !free_found;
      if (match_found) begin
        pick_index <= match_index;
      end else if (free_found) begin
        pick_index <= free_index;
      end else begin
        pick_index <= lru_index;
      end
    end
  end

  // hits and peak of a matched context, from the read in FETCH
  assign hits_now = mem_rdata[1][47:32];
  assign peak_now = mem_rdata[2][METRIC_BITS-1:0];

  always_comb begin
    if (pick_new) begin
      hits_next = 16'd1;
      peak_next = metric_now;
    end else begin
      hits_next = (hits_now == 16'hffff) ? hits_now : hits_now + 16'd1;
      peak_next = (metric_now > peak_now) ? metric_now : peak_now;
    end
  end

  // state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      rpt_push <= 1'b0;
      ctxrd_ack <= 1'b0;
    end else begin
      rpt_push <= 1'b0;
      ctxrd_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (det_pending && interp_pending) begin
            state <= SCAN;
          end else if (ctxrd_req && !ctxrd_ack) begin
            state <= READ;
          end
        end
        SCAN: begin
          if (a_valid && a_index == 6'(LAST_CONTEXT)) begin
            state <= PICK;
          end
        end
        PICK: state <= FETCH;
        FETCH: state <= FETCH_WAIT;
        FETCH_WAIT: state <= WRITE;
        WRITE: begin
          rpt_push <= 1'b1;
          state <= IDLE;
        end
        READ: state <= READ_WAIT;
        READ_WAIT: state <= READ_DATA;
        READ_DATA: begin
          ctxrd_ack <= 1'b1;
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_ctx_valid <= '0;
    end else if (state == WRITE) begin
      st_ctx_valid[pick_index] <= 1'b1;
    end
  end

  // report word, stable while rpt_push is high; the report queue registers it
  assign rpt_word = {pick_index, pick_new, pick_reused, pass_now, interp_scale, time_now[15:0],
                     metric_now[METRIC_BITS-1:9]};

  // readback: the macro read data holds until the next read, and an invalid context reads as zero
  logic [63:0] read_line;

  assign read_line = mem_rdata[ctxrd_word[2:1]] & FIELD_BITS[ctxrd_word[2:1]];
  assign ctxrd_data = !st_ctx_valid[ctxrd_index] ? '0 : ctxrd_word[0] ? read_line[63:32] : read_line[31:0];

  // macro port
  always_comb begin
    mem_en = '0;
    mem_we = 1'b0;
    mem_addr = pick_index;
    mem_wdata[0] = {time_now, time_now};
    mem_wdata[1] = {13'd0, pass_now, hits_next, 4'd0, interp_scale, 4'd0, interp_scale};
    mem_wdata[2] = 64'(peak_next);
    mem_wdata[3] = 64'(metric_now);
    mem_wmask[0] = pick_new ? '1 : {32'hffff_ffff, 32'h0};
    mem_wmask[1] = pick_new ? '1 : {48'hffff_ffff_ffff, 16'h0};
    mem_wmask[2] = '1;
    mem_wmask[3] = '1;
    case (state)
      SCAN: begin
        mem_en[0] = scan_issue;
        mem_en[1] = scan_issue;
        mem_addr = scan_addr;
      end
      FETCH: begin
        mem_en[1] = 1'b1;
        mem_en[2] = 1'b1;
      end
      WRITE: begin
        mem_en = '1;
        mem_we = 1'b1;
      end
      READ: begin
        mem_en[ctxrd_word[2:1]] = 1'b1;
        mem_addr = ctxrd_index;
      end
      default: begin
      end
    endcase
  end

  assign ctx_idle = (state == IDLE) & ~det_pending & ~interp_pending & ~rpt_push & ~ctxrd_ack;

  one_detection: assert property (@(posedge clk) disable iff (!rst_n)
    det_valid |-> !det_pending && !interp_pending && !(state inside {SCAN, PICK, FETCH, FETCH_WAIT, WRITE}));
  record_held: assert property (@(posedge clk) disable iff (!rst_n) rpt_push |-> !det_valid && !interp_valid);
  no_bist_in_use: assert property (@(posedge clk) disable iff (!rst_n) mbist_busy |-> state == IDLE);

endmodule
