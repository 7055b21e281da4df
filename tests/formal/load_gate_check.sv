// The registers behind the load gates of the TAP and of the bridge's hclk half against shadow registers
// that follow release 2.0's text on the running clock. Both start equal from any state, the clocks run
// at any ratio, and every register must stay equal to its shadow.
module load_gate_check (
  input         tck_step,
  input         hclk_step,
  input         clk_step,
  input         trst_n,
  input         hresetn,
  input         core_rst_n,
  input         tms,
  input         tdi,
  input         core_down_tck,
  input         bist_ack,
  input         bist_done,
  input         bist_running,
  input  [17:0] bist_fail_flags,
  input         hsel,
  input  [15:0] haddr,
  input  [1:0]  htrans,
  input         hwrite,
  input  [2:0]  hsize,
  input  [31:0] hwdata,
  input         hready,
  input         core_down_hclk,
  input         core_busy_hclk,
  input         hclk_up_clk,
  input         bist_hold,
  input         rf_done,
  input         rf_error,
  input  [31:0] rf_rdata,
  input         rf_ready
);

  localparam [3:0] CAPTURE_DR = 4'd3;
  localparam [3:0] SHIFT_DR = 4'd4;
  localparam [3:0] CAPTURE_IR = 4'd10;
  localparam [3:0] SHIFT_IR = 4'd11;
  localparam [3:0] IR_IDCODE = 4'h1;
  localparam [3:0] IR_BIST_STATUS = 4'h9;
  localparam [1:0] H_IDLE = 2'd0;
  localparam [1:0] H_DATA = 2'd1;
  localparam [1:0] H_WAIT = 2'd2;

  reg tck = 1'b0;
  reg hclk = 1'b0;
  reg clk = 1'b0;

  always @($global_clock) begin
    tck <= tck ^ tck_step;
    hclk <= hclk ^ hclk_step;
    clk <= clk ^ clk_step;
  end

  wire tck_rise = !tck && tck_step;
  wire hclk_rise = !hclk && hclk_step;

  wire [3:0]  tap_state;
  wire [3:0]  tap_ir;
  wire        tap_fail_load;
  wire [20:0] tap_status;
  wire [2:0]  tap_done_stages;
  wire [3:0]  ir_shift;
  wire [31:0] dr_shift;
  wire [17:0] fail_hold;
  wire [1:0]  hstate;
  wire        accept;
  wire        req;
  wire        ack_hclk;
  wire        resp_error;
  wire [31:0] resp_rdata;
  wire        write_hclk;
  wire [13:0] addr_hclk;
  wire [31:0] wdata_hclk;
  wire [31:0] hrdata;

  load_gate_probe u_probe (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .core_down_tck   (core_down_tck),
    .bist_ack        (bist_ack),
    .bist_done       (bist_done),
    .bist_running    (bist_running),
    .bist_fail_flags (bist_fail_flags),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .core_down_hclk  (core_down_hclk),
    .core_busy_hclk  (core_busy_hclk),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .hclk_up_clk     (hclk_up_clk),
    .bist_hold       (bist_hold),
    .rf_done         (rf_done),
    .rf_error        (rf_error),
    .rf_rdata        (rf_rdata),
    .rf_ready        (rf_ready),
    .tap_state       (tap_state),
    .tap_ir          (tap_ir),
    .tap_fail_load   (tap_fail_load),
    .tap_status      (tap_status),
    .tap_done_stages (tap_done_stages),
    .ir_shift        (ir_shift),
    .dr_shift        (dr_shift),
    .fail_hold       (fail_hold),
    .hstate          (hstate),
    .accept          (accept),
    .req             (req),
    .ack_hclk        (ack_hclk),
    .resp_error      (resp_error),
    .resp_rdata      (resp_rdata),
    .write_hclk      (write_hclk),
    .addr_hclk       (addr_hclk),
    .wdata_hclk      (wdata_hclk),
    .hrdata          (hrdata)
  );

  // release 2.0's text on the running clocks
  reg [3:0]  old_ir_shift;
  reg [31:0] old_dr_shift;
  reg [17:0] old_fail_hold;
  reg [13:0] old_addr;
  reg        old_write;
  reg [31:0] old_wdata;
  reg [31:0] old_hrdata;

  always @($global_clock) begin
    if (tck_rise) begin
      if (tap_state == CAPTURE_IR) begin
        old_ir_shift <= 4'b0001;
      end else if (tap_state == SHIFT_IR) begin
        old_ir_shift <= {tdi, old_ir_shift[3:1]};
      end
      if (tap_state == CAPTURE_DR) begin
        case (tap_ir)
          IR_IDCODE: old_dr_shift <= 32'h04D4_4001;
          IR_BIST_STATUS: old_dr_shift <= {11'd0, tap_status};
          default: old_dr_shift <= 32'd0;
        endcase
      end else if (tap_state == SHIFT_DR) begin
        case (tap_ir)
          IR_IDCODE: old_dr_shift <= {tdi, old_dr_shift[31:1]};
          IR_BIST_STATUS: old_dr_shift[20:0] <= {tdi, old_dr_shift[20:1]};
          default: old_dr_shift[0] <= tdi;
        endcase
      end
      if (tap_fail_load) begin
        old_fail_hold <= bist_fail_flags;
      end
    end
    if (hclk_rise) begin
      if (hstate == H_IDLE && accept) begin
        old_addr <= haddr[15:2];
        old_write <= hwrite;
      end
      if (hstate == H_DATA) begin
        old_wdata <= hwdata;
      end
    end
    if (!hresetn) begin
      old_hrdata <= 32'd0;
    end else if (hclk_rise) begin
      old_hrdata <= 32'd0;
      if (hstate == H_WAIT && req && ack_hclk && !resp_error) begin
        old_hrdata <= write_hclk ? 32'd0 : resp_rdata;
      end
    end
  end

  reg started = 1'b0;
  reg [17:0] flags_before;

  always @($global_clock) begin
    started <= 1'b1;
    flags_before <= bist_fail_flags;
  end

  always @* begin
    if (started && (bist_done || tap_done_stages != 3'b000)) begin
      flags_stable_while_done: assume (bist_fail_flags == flags_before);
    end
    if (!started && tap_done_stages[0]) begin
      flags_taken: assume (fail_hold == bist_fail_flags);
    end
  end

  always @* begin
    if (!started) begin
      same_start: assume (old_ir_shift == ir_shift && old_dr_shift == dr_shift && old_fail_hold == fail_hold
                          && old_addr == addr_hclk && old_write == write_hclk && old_wdata == wdata_hclk
                          && old_hrdata == hrdata && !tck && !hclk);
    end else begin
      ir_shift_as_before: assert (ir_shift == old_ir_shift);
      dr_shift_as_before: assert (dr_shift == old_dr_shift);
      fail_hold_as_before: assert (fail_hold == old_fail_hold);
      address_as_before: assert (addr_hclk == old_addr && write_hclk == old_write);
      write_data_as_before: assert (wdata_hclk == old_wdata);
      if (hresetn) begin
        read_data_as_before: assert (hrdata == old_hrdata);
      end
    end
  end

endmodule
