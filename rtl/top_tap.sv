module top_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        scan_en,
  input  logic        core_down_tck,
  output logic        bist_req,
  input  logic        bist_ack,
  input  logic        bist_done,
  input  logic        bist_running,
  input  logic [17:0] bist_fail_flags
);

  localparam logic [31:0] IDCODE_VALUE = 32'h04D4_4001;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_CTRL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        refused;
  logic        status_done;
  logic [17:0] fail_hold;
  logic        ack_tck;
  logic        done_tck;
  logic        running_tck;
  logic        outstanding;
  logic        fail_load;
  logic [20:0] status;
  logic        request;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  logic ir_clk;

  clock_gate u_ir_gate (
    .clk     (tck),
    .en      (state == CAPTURE_IR || state == SHIFT_IR),
    .test_en (scan_en),
    .gclk    (ir_clk)
  );

  always_ff @(posedge ir_clk) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // data registers share one shift register, shifted at the selected length
  assign status = {fail_hold & {18{status_done}}, running_tck | outstanding, refused, status_done};

  logic dr_clk;

  clock_gate u_dr_gate (
    .clk     (tck),
    .en      (state == CAPTURE_DR || state == SHIFT_DR),
    .test_en (scan_en),
    .gclk    (dr_clk)
  );

  always_ff @(posedge dr_clk) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= IDCODE_VALUE;
        IR_BIST_STATUS: dr_shift <= {11'd0, status};
        default: dr_shift <= '0;
      endcase
    end else begin
      case (ir)
        IR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
        IR_BIST_STATUS: dr_shift[20:0] <= {tdi, dr_shift[20:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // bist status from clk
  sync_bit u_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_ack),
    .q     (ack_tck)
  );

  sync_bit u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_tck)
  );

  sync_bit u_running_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_running),
    .q     (running_tck)
  );

  // fail flags are stable while done is high in clk, and done is ignored while a request is open
  assign outstanding = bist_req | ack_tck;
  assign fail_load = done_tck & ~outstanding;

  // the flags hold while done stays high, so they load once, in the first cycle of fail_load
  logic fail_clk;

  clock_gate u_fail_gate (
    .clk     (tck),
    .en      (fail_load && !status_done),
    .test_en (scan_en),
    .gclk    (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    fail_hold <= bist_fail_flags;
  end

  // bist request, four-phase
  assign request = (state == UPDATE_DR) && (ir == IR_BIST_CTRL) && dr_shift[0];

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req <= 1'b0;
      refused <= 1'b0;
      status_done <= 1'b0;
    end else begin
      status_done <= fail_load;
      if (ack_tck) begin
        bist_req <= 1'b0;
      end

      // A request that the core's reset meets is dropped, since the reset has cleared the clk half of the
      // handshake. Whether it had started the BIST can't be told here, so refused is left as it is and
      // the status reads as after a reset during a BIST.
      if (core_down_tck) begin
        bist_req <= 1'b0;
      end

      if (request) begin
        if (!core_down_tck && !outstanding && !running_tck) begin
          bist_req <= 1'b1;
          refused <= 1'b0;
        end else begin
          refused <= 1'b1;
        end
      end
    end
  end

endmodule
