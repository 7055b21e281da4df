module top_context
  import morwell_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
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

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    PICK,
    FETCH,
    FETCH_WAIT,
    UPDATE,
    WRITE,
    READ,
    READ_WAIT,
    READ_DATA
  } state_t;

  state_t state;

  // detection waiting for its scale fraction
  logic                   det_pending;
  logic                   interp_pending;
  logic [31:0]            time_now;
  logic [2:0]             pass_index;
  logic [METRIC_BITS-1:0] metric_now;
  logic [11:0]            scale_now;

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

  always_ff @(posedge clk) begin
    if (det_valid) begin
      time_now <= det_time;
      pass_index <= det_pass;
      metric_now <= det_metric;
    end
    if (interp_valid) begin
      scale_now <= interp_scale;
    end
  end

  // macros
  logic [3:0]        mem_en;
  logic              mem_we;
  logic [5:0]        mem_addr;
  logic [3:0][63:0]  mem_wdata;
  logic [3:0][63:0]  mem_wmask;
  logic [3:0][63:0]  mem_rdata;
  logic [3:0]        mbist_en;
  logic [3:0]        mbist_men;
  logic [3:0]        mbist_wen;
  logic [3:0]        mbist_ren;
  logic [3:0][5:0]   mbist_addr;
  logic [3:0][63:0]  mbist_din;
  logic [3:0][63:0]  mbist_dout;
  logic [3:0]        mbist_busy;
  logic [3:0]        mbist_done;

  for (genvar k = 0; k < 4; k++) begin : g_macro
    sram_context u_sram (
      .clk       (clk),
      .en        (mem_en[k]),
      .we        (mem_we),
      .addr      (mem_addr),
      .wdata     (mem_wdata[k]),
      .wmask     (mem_wmask[k]),
      .rdata     (mem_rdata[k]),
      .bist_en   (mbist_en[k]),
      .bist_men  (mbist_men[k]),
      .bist_wen  (mbist_wen[k]),
      .bist_ren  (mbist_ren[k]),
      .bist_addr (mbist_addr[k]),
      .bist_din  (mbist_din[k]),
      .bist_dout (mbist_dout[k])
    );

    mbist_march #(
      .AW (6),
      .DW (64)
    ) u_mbist (
      .clk       (clk),
      .rst_n     (rst_n),
      .start     (bist_start),
      .busy      (mbist_busy[k]),
      .done      (mbist_done[k]),
      .fail      (ctx_bist_fail[k]),
      .bist_en   (mbist_en[k]),
      .bist_men  (mbist_men[k]),
      .bist_wen  (mbist_wen[k]),
      .bist_ren  (mbist_ren[k]),
      .bist_addr (mbist_addr[k]),
      .bist_din  (mbist_din[k]),
      .bist_dout (mbist_dout[k])
    );
  end

  assign ctx_bist_done = &mbist_done;

  // scan: read last_time and last_scale of every context
  logic       scan_issue;
  logic [5:0] scan_addr;
  logic       read_valid1;
  logic       read_valid2;
  logic [5:0] read_index1;
  logic [5:0] read_index2;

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

  always_ff @(posedge clk) begin
    read_index1 <= scan_addr;
    read_index2 <= read_index1;
  end

  // stage a: age and scale difference
  logic        a_valid;
  logic [5:0]  a_index;
  logic        a_used;
  logic [31:0] a_age;
  logic [12:0] a_diff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= read_valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid2) begin
      a_index <= read_index2;
      a_used <= st_ctx_valid[read_index2];
      a_age <= time_now - mem_rdata[0][63:32];
      a_diff <= {scale_now[11], scale_now} - {mem_rdata[1][27], mem_rdata[1][27:16]};
    end
  end

  // stage b: window tests
  logic        b_valid;
  logic [5:0]  b_index;
  logic        b_used;
  logic [31:0] b_age;
  logic        b_near;
  logic [12:0] a_diff_magnitude;

  assign a_diff_magnitude = a_diff[12] ? -a_diff : a_diff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_index <= a_index;
      b_used <= a_used;
      b_age <= a_age;
      b_near <= (a_age <= 32'(cfg_time_win)) && (a_diff_magnitude <= 13'(cfg_scale_win));
    end
  end

  // running choice: first match, first free, least recently matched
  logic        match_found;
  logic [5:0]  match_index;
  logic        free_found;
  logic [5:0]  free_index;
  logic        lru_found;
  logic [5:0]  lru_index;
  logic [31:0] lru_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_found <= 1'b0;
      free_found <= 1'b0;
      lru_found <= 1'b0;
    end else if (state == IDLE) begin
      match_found <= 1'b0;
      free_found <= 1'b0;
      lru_found <= 1'b0;
    end else if (b_valid) begin
      if (b_used && b_near && !match_found) begin
        match_found <= 1'b1;
      end
      if (!b_used && !free_found) begin
        free_found <= 1'b1;
      end
      if (b_used && (!lru_found || b_age > lru_age)) begin
        lru_found <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      if (b_used && b_near && !match_found) begin
        match_index <= b_index;
      end
      if (!b_used && !free_found) begin
        free_index <= b_index;
      end
      if (b_used && (!lru_found || b_age > lru_age)) begin
        lru_index <= b_index;
        lru_age <= b_age;
      end
    end
  end

  // chosen context
  logic                   pick_new;
  logic                   pick_reused;
  logic [5:0]             pick_index;
  logic [15:0]            hits_next;
  logic [METRIC_BITS-1:0] peak_next;
  logic [15:0]            hits_now;
  logic [METRIC_BITS-1:0] peak_now;

  assign hits_now = mem_rdata[1][47:32];
  assign peak_now = mem_rdata[2][METRIC_BITS-1:0];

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
    if (state == UPDATE) begin
      if (pick_new) begin
        hits_next <= 16'd1;
        peak_next <= metric_now;
      end else begin
        hits_next <= (hits_now == 16'hffff) ? hits_now : hits_now + 16'd1;
        peak_next <= (metric_now > peak_now) ? metric_now : peak_now;
      end
    end
  end

  // readback request
  logic [5:0] read_context;
  logic [2:0] read_word;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      read_context <= ctxrd_index;
      read_word <= ctxrd_word;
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
          if (b_valid && b_index == 6'(LAST_CONTEXT)) begin
            state <= PICK;
          end
        end
        PICK: begin
          state <= FETCH;
        end
        FETCH: begin
          state <= FETCH_WAIT;
        end
        FETCH_WAIT: begin
          state <= UPDATE;
        end
        UPDATE: begin
          state <= WRITE;
        end
        WRITE: begin
          rpt_push <= 1'b1;
          state <= IDLE;
        end
        READ: begin
          state <= READ_WAIT;
        end
        READ_WAIT: begin
          state <= READ_DATA;
        end
        READ_DATA: begin
          ctxrd_ack <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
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

  // report word
  always_ff @(posedge clk) begin
    if (state == WRITE) begin
      rpt_word <= {pick_index, pick_new, pick_reused, pass_index, scale_now, time_now[15:0],
                      metric_now[METRIC_BITS-1:9]};
    end
  end

  // an invalid context reads as zero, so the answer never depends on stale macro contents
  always_ff @(posedge clk) begin
    if (state == READ_DATA) begin
      if (!st_ctx_valid[read_context]) begin
        ctxrd_data <= '0;
      end else if (read_word[0]) begin
        ctxrd_data <= mem_rdata[read_word[2:1]][63:32];
      end else begin
        ctxrd_data <= mem_rdata[read_word[2:1]][31:0];
      end
    end
  end

  // macro port
  always_comb begin
    mem_en = '0;
    mem_we = 1'b0;
    mem_addr = pick_index;
    mem_wdata[0] = {time_now, time_now};
    mem_wdata[1] = {13'd0, pass_index, hits_next, 4'd0, scale_now, 4'd0, scale_now};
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
        mem_en[read_word[2:1]] = 1'b1;
        mem_addr = read_context;
      end
      default: begin
      end
    endcase
  end

  assign ctx_idle = (state == IDLE) & ~det_pending & ~interp_pending & ~rpt_push & ~ctxrd_ack;

  one_detection: assert property (@(posedge clk) disable iff (!rst_n) det_valid |-> !det_pending);
  no_bist_in_use: assert property (@(posedge clk) disable iff (!rst_n) |mbist_busy |-> state == IDLE);

endmodule
