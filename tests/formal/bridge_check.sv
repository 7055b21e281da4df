module bridge_check #(
  parameter CORE_RESET = 2,
  parameter BOUNDED = 0,
  parameter ACK_FROM_STATE = 0,
  parameter WAIT_LIMIT = 250
) (
  input         clk_step,
  input         hclk_step,
  input         rst_n_next,
  input         hresetn_next,
  input         bist_hold_next,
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
  wire [1:0]  bridge_state;
  wire [1:0]  regfile_state;

  bridge_probe u_probe (
    .clk              (clk),
    .hclk             (hclk),
    .rst_n            (rst_n),
    .hresetn          (hresetn),
    .bist_hold        (bist_hold),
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
    end
  end

  // resets
  // Each reset, once asserted, is held for at least four rising edges of each clock, which the
  // specified 200 ns gives with room. hresetn is asserted at the start.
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
      assume (rst_n && core_up_hclk_edges == 3'd7);
    end
    if (CORE_RESET == 1 && !rst_n && rst_n_next) begin
      assume (hresetn && bus_up_hclk_edges == 3'd7);
    end
  end

  // Where CORE_RESET is 1, the releases of rst_n and hresetn lie at least seven hclk edges apart.
  reg [2:0] core_up_hclk_edges = 3'd0;
  reg [2:0] bus_up_hclk_edges = 3'd0;

  always @($global_clock) begin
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

  // A start state whose clk half holds the acknowledge high outside C_ACK is left out where
  // ACK_FROM_STATE is set, to see what holds without it.
  always @* begin
    if (ACK_FROM_STATE && !started) begin
      assume (bridge_ack == (bridge_state == C_ACK));
    end
  end

  // bounded response
  // Each clock toggles at least every third step, and the neighbours answer within five clk cycles.
  // An access that the register file holds without its request to a neighbour never ends before a
  // core reset, and the count of a waiting transfer restarts while one is held.
  reg [1:0] clk_still = 2'd0;
  reg [1:0] hclk_still = 2'd0;
  reg [2:0] pacc_wait = 3'd0;
  reg [2:0] ctxrd_wait = 3'd0;
  reg [7:0] wait_steps = 8'd0;

  wire orphan = core_rst_n && ((regfile_state == R_PARTITION && !pacc_req)
                               || (regfile_state == R_CONTEXT && !ctxrd_req));

  always @($global_clock) begin
    clk_still <= clk_step ? 2'd0 : clk_still + 2'd1;
    hclk_still <= hclk_step ? 2'd0 : hclk_still + 2'd1;
    if (clk_rise) begin
      pacc_wait <= (pacc_req && !pacc_ack) ? pacc_wait + 3'd1 : 3'd0;
      ctxrd_wait <= (ctxrd_req && !ctxrd_ack) ? ctxrd_wait + 3'd1 : 3'd0;
    end
    if (!xfer_open || orphan || (hclk_rise && accept_now)) begin
      wait_steps <= 8'd0;
    end else if (wait_steps != 8'hff) begin
      wait_steps <= wait_steps + 8'd1;
    end
  end

  always @* begin
    if (BOUNDED) begin
      assume (clk_still != 2'd2 || clk_step);
      assume (hclk_still != 2'd2 || hclk_step);
      if (pacc_wait == 3'd4) begin
        assume (pacc_go);
      end
      if (ctxrd_wait == 3'd4) begin
        assume (ctxrd_go);
      end
      transfer_ends: assert (wait_steps < WAIT_LIMIT);
    end
  end

endmodule
