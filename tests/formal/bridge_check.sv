module bridge_check #(
  parameter CORE_RESET = 2,
  parameter BOUNDED = 0,
  parameter REACH = 0
) (
  input         clk_step,
  input         hclk_step,
  input         rst_n_next,
  input         hresetn_next,
  input         bist_hold_next,
  input         soft_reset_next,
  input         hsel,
  input  [15:0] haddr,
  input  [1:0]  htrans,
  input         hwrite,
  input  [2:0]  hsize,
  input  [31:0] hwdata,
  input         hready,
  input         pacc_go,
  input  [31:0] pacc_data_next,
  input         ctxrd_go,
  input  [31:0] ctxrd_data_next,
  input         st_load_active,
  input         st_holdoff,
  input         st_period_active,
  input         st_queue_empty,
  input  [31:0] st_set_count,
  input  [15:0] st_drop_count,
  input  [63:0] st_ctx_valid,
  input  [271:0] st_noise_est
);

  // Every register of the design starts from any value. The clocks, the resets and the neighbours of
  // the register file are registers of this harness on the solver's step, so each of their edges is
  // known one step ahead, as the design's registers see it.
  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n;
  reg hresetn;
  reg bist_hold;
  reg core_soft_reset;
  reg pacc_ack;
  reg [31:0] pacc_rdata;
  reg ctxrd_ack;
  reg [31:0] ctxrd_data;

  wire clk_rise = !clk && clk_step;
  wire hclk_rise = !hclk && hclk_step;

  always @($global_clock) begin
    clk <= clk ^ clk_step;
    hclk <= hclk ^ hclk_step;
    rst_n <= rst_n_next;
    hresetn <= hresetn_next;
  end

  // design
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        core_rst_n;
  wire        core_down_hclk;
  wire        core_busy_hclk;
  wire        rf_start;
  wire        rf_write;
  wire [15:2] rf_addr;
  wire [31:0] rf_wdata;
  wire        rf_done;
  wire        rf_error;
  wire [31:0] rf_rdata;
  wire        ctxrd_req;
  wire        pacc_req;
  wire        bridge_req;
  wire        bridge_ack;
  wire        bridge_req_clk;
  wire        bridge_up_clk;
  wire        bridge_ack_hclk;
  wire [1:0]  bridge_hstate;
  wire [1:0]  bridge_state;
  wire [1:0]  regfile_state;

  bridge_probe u_probe (
    .clk              (clk),
    .hclk             (hclk),
    .rst_n            (rst_n),
    .hresetn          (hresetn),
    .bist_hold        (bist_hold),
    .core_soft_reset  (core_soft_reset),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .core_rst_n       (core_rst_n),
    .core_down_hclk   (core_down_hclk),
    .core_busy_hclk   (core_busy_hclk),
    .rf_start         (rf_start),
    .rf_write         (rf_write),
    .rf_addr          (rf_addr),
    .rf_wdata         (rf_wdata),
    .rf_done          (rf_done),
    .rf_error         (rf_error),
    .rf_rdata         (rf_rdata),
    .ctxrd_req        (ctxrd_req),
    .ctxrd_ack        (ctxrd_ack),
    .ctxrd_data       (ctxrd_data),
    .pacc_req         (pacc_req),
    .pacc_ack         (pacc_ack),
    .pacc_rdata       (pacc_rdata),
    .st_load_active   (st_load_active),
    .st_holdoff       (st_holdoff),
    .st_period_active (st_period_active),
    .st_queue_empty   (st_queue_empty),
    .st_set_count     (st_set_count),
    .st_drop_count    (st_drop_count),
    .st_ctx_valid     (st_ctx_valid),
    .st_noise_est     (st_noise_est),
    .bridge_req       (bridge_req),
    .bridge_ack       (bridge_ack),
    .bridge_req_clk   (bridge_req_clk),
    .bridge_up_clk    (bridge_up_clk),
    .bridge_ack_hclk  (bridge_ack_hclk),
    .bridge_hstate    (bridge_hstate),
    .bridge_state     (bridge_state),
    .regfile_state    (regfile_state)
  );

  localparam [1:0] C_IDLE = 2'd0;
  localparam [1:0] C_ACK = 2'd2;
  localparam [1:0] R_IDLE = 2'd0;
  localparam [1:0] R_CONTEXT = 2'd1;
  localparam [1:0] R_PARTITION = 2'd2;

  // neighbours in clk
  // The scheduler and the context engine answer only a request that they have seen, with a pulse of
  // one cycle, as their own state machines do once their power-up state has run out.
  always @($global_clock) begin
    if (clk_rise) begin
      if (!core_rst_n) begin
        pacc_ack <= 1'b0;
        ctxrd_ack <= 1'b0;
      end else begin
        pacc_ack <= pacc_req && !pacc_ack && pacc_go;
        ctxrd_ack <= ctxrd_req && !ctxrd_ack && ctxrd_go;
      end
      pacc_rdata <= pacc_data_next;
      ctxrd_data <= ctxrd_data_next;
      bist_hold <= bist_hold_next;
      core_soft_reset <= soft_reset_next;
    end
  end

  // resets
  // Each reset, once asserted, is held for at least four rising edges of each clock, which the
  // specified 200 ns gives with room. hresetn is asserted at the start. Where CORE_RESET is 0 rst_n
  // stays high, where it is 1 the release of hresetn lies at least seven hclk edges apart from that of
  // rst_n and from the end of a BIST reset, and where it is 2 all are free. Where it is 3 rst_n starts high and falls only while a transfer is
  // open, and hresetn is asserted only at the start.
  reg [2:0] hreset_clk_edges = 3'd0;
  reg [2:0] hreset_hclk_edges = 3'd0;
  reg [2:0] core_reset_clk_edges = 3'd0;
  reg [2:0] core_reset_hclk_edges = 3'd0;
  reg       started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    if (hresetn) begin
      hreset_clk_edges <= 3'd0;
      hreset_hclk_edges <= 3'd0;
    end else begin
      if (clk_rise && hreset_clk_edges != 3'd7) hreset_clk_edges <= hreset_clk_edges + 3'd1;
      if (hclk_rise && hreset_hclk_edges != 3'd7) hreset_hclk_edges <= hreset_hclk_edges + 3'd1;
    end
    if (rst_n) begin
      core_reset_clk_edges <= 3'd0;
      core_reset_hclk_edges <= 3'd0;
    end else begin
      if (clk_rise && core_reset_clk_edges != 3'd7) core_reset_clk_edges <= core_reset_clk_edges + 3'd1;
      if (hclk_rise && core_reset_hclk_edges != 3'd7) core_reset_hclk_edges <= core_reset_hclk_edges + 3'd1;
    end
  end

  always @* begin
    if (!started) begin
      assume (!hresetn);
    end
    if (!hresetn && (hreset_clk_edges < 3'd4 || hreset_hclk_edges < 3'd4)) begin
      assume (!hresetn_next);
    end
    if (!rst_n && (core_reset_clk_edges < 3'd4 || core_reset_hclk_edges < 3'd4)) begin
      assume (!rst_n_next);
    end
    if (CORE_RESET == 0) begin
      assume (rst_n);
    end
    if (CORE_RESET == 1 && !hresetn && hresetn_next) begin
      assume (rst_n && core_up_hclk_edges == 3'd7 && !core_soft_reset && bist_up_hclk_edges == 3'd7);
    end
    if (CORE_RESET == 1 && !rst_n && rst_n_next) begin
      assume (hresetn && bus_up_hclk_edges == 3'd7);
    end
    if (CORE_RESET == 3 && !started) begin
      assume (rst_n);
    end
    if (CORE_RESET == 3 && started && hresetn) begin
      assume (hresetn_next);
    end
    if (CORE_RESET == 3 && rst_n && !rst_n_next) begin
      assume (xfer_open);
    end
  end

  // BIST reset of the core
  // The BIST controller raises its soft reset only while it holds bist_hold and drops both together,
  // and holds the reset for 32 clk cycles, which the proof takes as four edges of each clock.
  reg [2:0] soft_reset_clk_edges = 3'd0;
  reg [2:0] soft_reset_hclk_edges = 3'd0;

  always @($global_clock) begin
    if (!core_soft_reset) begin
      soft_reset_clk_edges <= 3'd0;
      soft_reset_hclk_edges <= 3'd0;
    end else begin
      if (clk_rise && soft_reset_clk_edges != 3'd7) soft_reset_clk_edges <= soft_reset_clk_edges + 3'd1;
      if (hclk_rise && soft_reset_hclk_edges != 3'd7) soft_reset_hclk_edges <= soft_reset_hclk_edges + 3'd1;
    end
  end

  always @* begin
    if (CORE_RESET == 0 || CORE_RESET == 3) begin
      assume (!core_soft_reset);
    end
    if (clk_rise && !core_soft_reset && soft_reset_next) begin
      assume (bist_hold);
    end
    if (clk_rise && core_soft_reset && soft_reset_next) begin
      assume (bist_hold_next);
    end
    if (clk_rise && core_soft_reset && (soft_reset_clk_edges < 3'd4 || soft_reset_hclk_edges < 3'd4)) begin
      assume (soft_reset_next);
    end
    if (CORE_RESET == 1 && clk_rise && core_soft_reset && !soft_reset_next) begin
      assume (hresetn && bus_up_hclk_edges == 3'd7);
    end
  end

  // hclk edges since each release
  reg [2:0] core_up_hclk_edges = 3'd0;
  reg [2:0] bist_up_hclk_edges = 3'd0;
  reg [2:0] bus_up_hclk_edges = 3'd0;

  always @($global_clock) begin
    if (core_soft_reset) begin
      bist_up_hclk_edges <= 3'd0;
    end else if (hclk_rise && bist_up_hclk_edges != 3'd7) begin
      bist_up_hclk_edges <= bist_up_hclk_edges + 3'd1;
    end
    if (!rst_n) begin
      core_up_hclk_edges <= 3'd0;
    end else if (hclk_rise && core_up_hclk_edges != 3'd7) begin
      core_up_hclk_edges <= core_up_hclk_edges + 3'd1;
    end
    if (!hresetn) begin
      bus_up_hclk_edges <= 3'd0;
    end else if (hclk_rise && bus_up_hclk_edges != 3'd7) begin
      bus_up_hclk_edges <= bus_up_hclk_edges + 3'd1;
    end
  end

  // the bus holds hready low while this slave stretches its data phase
  always @* begin
    if (!hreadyout) begin
      assume (!hready);
    end
  end

  // transfer as the ports see it
  reg        xfer_open = 1'b0;
  reg        data_phase_first = 1'b0;
  reg [15:2] xfer_addr;
  reg        xfer_write;
  reg [31:0] xfer_wdata;
  reg        xfer_shape_ok;
  reg        core_event;
  reg        access_owned = 1'b0;
  reg        owned_done = 1'b0;
  reg        owned_error;
  reg [31:0] owned_rdata;

  wire accept_now = hresetn && hreadyout && hsel && hready && htrans[1];
  wire fields_match = rf_addr == xfer_addr && rf_write == xfer_write && (!rf_write || rf_wdata == xfer_wdata);

  // the register file takes an access on a clk edge where it is idle and sees rf_start
  wire take = clk_rise && core_rst_n && regfile_state == R_IDLE && rf_start;
  wire own_take = take && xfer_open && !data_phase_first && bridge_req && fields_match;

  always @($global_clock) begin
    // clk: accesses of the register file and their completions
    if (clk_rise && core_rst_n) begin
      if (rf_done) begin
        if (access_owned) begin
          owned_done <= 1'b1;
          owned_error <= rf_error;
          owned_rdata <= rf_rdata;
        end
        access_owned <= 1'b0;
      end
      if (take) begin
        access_owned <= own_take;
      end
    end
    if (!core_rst_n) begin
      access_owned <= 1'b0;
    end

    if (xfer_open && (!core_rst_n || bist_hold || core_busy_hclk || core_down_hclk)) begin
      core_event <= 1'b1;
    end

    // hclk: transfers
    if (hclk_rise && hresetn) begin
      if (data_phase_first) begin
        xfer_wdata <= hwdata;
        data_phase_first <= 1'b0;
      end
      if (xfer_open && hreadyout) begin
        xfer_open <= 1'b0;
        access_owned <= 1'b0;
      end
      if (accept_now) begin
        xfer_open <= 1'b1;
        data_phase_first <= 1'b1;
        xfer_addr <= haddr[15:2];
        xfer_write <= hwrite;
        xfer_shape_ok <= hsize == 3'd2 && haddr[1:0] == 2'd0;
        core_event <= core_busy_hclk || core_down_hclk || !core_rst_n || bist_hold;
        owned_done <= 1'b0;
        access_owned <= 1'b0;
      end
    end
    if (!hresetn_next) begin
      xfer_open <= 1'b0;
      data_phase_first <= 1'b0;
      access_owned <= 1'b0;
    end
  end

  // response of a transfer
  always @* begin
    if (!BOUNDED && started && hresetn && xfer_open && hreadyout && !hresp) begin
      okay_own_access: assert (owned_done && !owned_error);
      okay_own_data: assert (hrdata == (xfer_write ? 32'd0 : owned_rdata));
    end
    if (!BOUNDED && started && hresetn && xfer_open && hresp) begin
      error_has_cause: assert (!xfer_shape_ok || core_event || (owned_done && owned_error));
    end
    if (!BOUNDED && started && !(xfer_open && hreadyout && !hresp && !xfer_write)) begin
      read_data_only: assert (hrdata == 32'd0);
    end
  end

  // request fields of an access held while the register file serves it
  reg [1:0]  clk_edges_seen = 2'd0;
  reg        busy_before;
  reg [46:0] fields_before;

  wire        busy_now = core_rst_n && regfile_state != R_IDLE;
  wire [46:0] fields_now = {rf_write, rf_addr, rf_wdata};

  always @($global_clock) begin
    if (clk_rise) begin
      if (clk_edges_seen != 2'd2) clk_edges_seen <= clk_edges_seen + 2'd1;
      busy_before <= busy_now || take;
      fields_before <= fields_now;
    end
  end

  always @* begin
    if (!BOUNDED && clk_edges_seen == 2'd2 && busy_before && busy_now) begin
      fields_held: assert (fields_now == fields_before);
    end
  end

  // after a core reset the two halves stay in step
  reg core_reset_seen = 1'b0;

  always @($global_clock) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  always @* begin
    if (!BOUNDED && core_reset_seen && core_rst_n && bridge_state == C_IDLE) begin
      idle_together: assert (regfile_state == R_IDLE);
    end
  end

  // requests taken while the core was in reset
  // A transfer is marked when the core is in reset at its address phase or while it is open. The mark
  // follows its request through copies of the request synchronizer's two stages, so the clk half's
  // start can be told apart from one that a marked request made.
  reg xfer_marked;
  reg mark_stage = 1'b0;
  reg mark_clk = 1'b0;
  reg start_marked = 1'b0;

  always @($global_clock) begin
    if (hclk_rise && hresetn && accept_now) begin
      xfer_marked <= !core_rst_n;
    end else if (xfer_open && !core_rst_n) begin
      xfer_marked <= 1'b1;
    end
    if (!core_rst_n) begin
      mark_stage <= 1'b0;
      mark_clk <= 1'b0;
      start_marked <= 1'b0;
    end else if (clk_rise) begin
      mark_stage <= bridge_req && xfer_open && xfer_marked;
      mark_clk <= mark_stage;
      start_marked <= mark_clk;
    end
  end

  always @* begin
    if (!BOUNDED) begin
      no_start_in_reset: assert (core_rst_n || !rf_start);
    end
    if (!BOUNDED && started && rf_start) begin
      no_start_from_reset: assert (!start_marked);
    end
  end

  // reachability of ordinary transfers after the resets
  reg bist_reset_seen = 1'b0;

  always @($global_clock) begin
    if (core_soft_reset) begin
      bist_reset_seen <= 1'b1;
    end
  end

  always @* begin
    if (REACH && core_reset_seen && hresetn && xfer_open && hreadyout && !hresp) begin
      read_after_resets: cover (!xfer_write && owned_done && !owned_error);
      write_after_resets: cover (xfer_write && owned_done && !owned_error);
      read_after_bist_reset: cover (bist_reset_seen && !xfer_write && owned_done && !owned_error);
    end
  end

  // bounded response
  // The neighbours answer within five clk cycles.
  //
  // A transfer's wait is cut at the steps of the handshake, and each stage waits on one clock and
  // is bounded in edges of that clock alone, so the proof is shallow and needs no ratio between the
  // clocks. The wait as one count of solver steps did not close within 1,500 s. The stage only moves
  // forward while the transfer is open, and a stage ends before the edge after its limit, so a transfer
  // ends within 22 clk cycles and 16 hclk cycles. Each limit is the least with which the proof passes.
  localparam [3:0] S_ACK_LOW = 4'd0;
  localparam [3:0] S_ACK_SEEN_LOW = 4'd1;
  localparam [3:0] S_REQ = 4'd2;
  localparam [3:0] S_REQ_CLK = 4'd3;
  localparam [3:0] S_TAKEN = 4'd4;
  localparam [3:0] S_ACK = 4'd5;
  localparam [3:0] S_ACK_HCLK = 4'd6;
  localparam [3:0] S_CORE_DOWN = 4'd7;
  localparam [3:0] S_ENDING = 4'd8;

  localparam [1:0] H_ERROR = 2'd3;

  reg [2:0] pacc_wait = 3'd0;
  reg [2:0] ctxrd_wait = 3'd0;
  reg [3:0] stage = 4'd0;
  reg [3:0] stage_edges = 4'd0;
  reg [3:0] stage_next;
  reg [3:0] stage_limit;
  reg       stage_edge;

  wire taken = clk_rise && core_rst_n && bridge_state == C_IDLE && bridge_req_clk
               && regfile_state == R_IDLE && bridge_up_clk;

  always @* begin
    stage_next = stage;
    if (!bridge_ack && stage_next < S_ACK_SEEN_LOW) stage_next = S_ACK_SEEN_LOW;
    if (bridge_req && stage_next < S_REQ) stage_next = S_REQ;
    if (bridge_req_clk && stage_next == S_REQ) stage_next = S_REQ_CLK;
    if (taken && stage_next < S_TAKEN) stage_next = S_TAKEN;
    if (bridge_ack && stage_next == S_TAKEN) stage_next = S_ACK;
    if (bridge_ack_hclk && stage_next == S_ACK) stage_next = S_ACK_HCLK;
    if (!core_rst_n && stage_next < S_CORE_DOWN) stage_next = S_CORE_DOWN;
    if (bridge_hstate == H_ERROR || hreadyout) stage_next = S_ENDING;
    case (stage)
      S_ACK_LOW: stage_limit = 4'd3;
      S_ACK_SEEN_LOW: stage_limit = 4'd3;
      S_REQ: stage_limit = 4'd2;
      S_REQ_CLK: stage_limit = 4'd4;
      S_TAKEN: stage_limit = 4'd9;
      S_ACK: stage_limit = 4'd2;
      S_ACK_HCLK: stage_limit = 4'd1;
      S_CORE_DOWN: stage_limit = 4'd3;
      default: stage_limit = 4'd2;
    endcase
    case (stage_next)
      S_ACK_LOW, S_REQ, S_REQ_CLK, S_TAKEN: stage_edge = clk_rise;
      default: stage_edge = hclk_rise;
    endcase
  end

  always @($global_clock) begin
    if (clk_rise) begin
      pacc_wait <= (pacc_req && !pacc_ack) ? pacc_wait + 3'd1 : 3'd0;
      ctxrd_wait <= (ctxrd_req && !ctxrd_ack) ? ctxrd_wait + 3'd1 : 3'd0;
    end
    if (hclk_rise && accept_now) begin
      stage <= S_ACK_LOW;
      stage_edges <= {3'd0, clk_rise};
    end else if (!xfer_open) begin
      stage <= S_ACK_LOW;
      stage_edges <= 4'd0;
    end else begin
      stage <= stage_next;
      if (stage_next != stage) begin
        stage_edges <= {3'd0, stage_edge};
      end else if (stage_edge && stage_edges != 4'hf) begin
        stage_edges <= stage_edges + 4'd1;
      end
    end
  end

  always @* begin
    if (BOUNDED) begin
      if (pacc_wait == 3'd4) begin
        assume (pacc_go);
      end
      if (ctxrd_wait == 3'd4) begin
        assume (ctxrd_go);
      end
      transfer_ends: assert (stage_edges <= stage_limit);
    end
  end

endmodule
