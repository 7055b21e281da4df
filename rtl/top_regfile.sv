module top_regfile
  import morwell_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          bist_hold,
  input  logic                          rf_start,
  input  logic                          rf_write,
  input  logic [15:2]                   rf_addr,
  input  logic [31:0]                   rf_wdata,
  output logic                          rf_done,
  output logic                          rf_error,
  output logic [31:0]                   rf_rdata,
  output logic                          cfg_load,
  output logic [11:0]                   cfg_thresh_mult,
  output logic [31:0]                   cfg_noise_init,
  output logic [31:0]                   cfg_noise_floor,
  output logic [3:0]                    cfg_noise_shift,
  output logic [3:0]                    cfg_corr_shift,
  output logic [15:0]                   cfg_time_win,
  output logic [11:0]                   cfg_scale_win,
  input  logic                          st_load_active,
  input  logic                          st_holdoff,
  input  logic                          st_period_active,
  input  logic                          st_queue_empty,
  input  logic [31:0]                   st_set_count,
  input  logic [15:0]                   st_drop_count,
  input  logic [CONTEXTS-1:0]           st_ctx_valid,
  input  logic [SCALES*METRIC_BITS-1:0] st_noise_est,
  output logic                          ctxrd_req,
  output logic [5:0]                    ctxrd_index,
  output logic [2:0]                    ctxrd_word,
  input  logic                          ctxrd_ack,
  input  logic [31:0]                   ctxrd_data,
  output logic                          pacc_req,
  output logic                          pacc_write,
  output logic                          pacc_all,
  output logic [1:0]                    pacc_part,
  output logic [10:0]                   pacc_addr,
  output logic [31:0]                   pacc_wdata,
  input  logic                          pacc_ack,
  input  logic [31:0]                   pacc_rdata,
  output logic                          rf_ready,
  output logic                          rf_clk_en
);

  // ID: 'M' 'D', the major release, and in the low byte the metal revision
  localparam logic [31:0] ID_VALUE = 32'h4D44_0400;

  // register word indices below 0x100
  localparam logic [5:0] IDX_ID = 6'h00;
  localparam logic [5:0] IDX_CTRL = 6'h01;
  localparam logic [5:0] IDX_STATUS = 6'h02;
  localparam logic [5:0] IDX_THRESH_MULT = 6'h03;
  localparam logic [5:0] IDX_NOISE_INIT = 6'h04;
  localparam logic [5:0] IDX_NOISE_FLOOR = 6'h05;
  localparam logic [5:0] IDX_NOISE_SHIFT = 6'h06;
  localparam logic [5:0] IDX_CORR_SHIFT = 6'h07;
  localparam logic [5:0] IDX_TIME_WIN = 6'h08;
  localparam logic [5:0] IDX_SCALE_WIN = 6'h09;
  localparam logic [5:0] IDX_SET_COUNT = 6'h0A;
  localparam logic [5:0] IDX_DROP_COUNT = 6'h0B;
  localparam logic [5:0] IDX_CTX_VALID_LO = 6'h0C;
  localparam logic [5:0] IDX_CTX_VALID_HI = 6'h0D;

  typedef enum logic [1:0] {
    R_IDLE,
    R_CONTEXT,
    R_PARTITION
  } rstate_t;

  rstate_t     rstate;
  logic        low_page;
  logic [5:0]  index;
  logic        sel_local_rw;
  logic        sel_local_ro;
  logic        sel_noise;
  logic        sel_recip;
  logic        sel_context;
  logic        sel_replica;
  logic        sel_replica_all;
  logic        error;
  logic [31:0] local_rdata;
  logic [2:0]  noise_scale;
  logic [31:0] noise_value;

  // address decode
  assign low_page = (rf_addr[15:8] == 8'h00);
  assign index = rf_addr[7:2];
  assign sel_local_rw = low_page && (index >= IDX_CTRL) && (index <= IDX_SCALE_WIN) && (index != IDX_STATUS);
  assign sel_local_ro = low_page && ((index <= IDX_CTX_VALID_HI) && !sel_local_rw);
  assign sel_noise = low_page && (index[5:3] == 3'b010);
  assign sel_recip = low_page && (index[5:3] == 3'b100);
  assign sel_context = (rf_addr[15:11] == 5'b00010);
  assign sel_replica = (rf_addr[15:14] == 2'b10);
  assign sel_replica_all = (rf_addr[15:12] == 4'b1100);

  assign error = !(sel_local_rw || sel_recip || sel_replica || (sel_replica_all && rf_write)
                   || (!rf_write && (sel_local_ro || sel_noise || sel_context)));

  // local read data
  assign noise_scale = index[2:0];
  assign noise_value = st_noise_est[noise_scale*METRIC_BITS+2 +: 32];

  always_comb begin
    local_rdata = '0;
    if (sel_noise) begin
      local_rdata = noise_value;
    end else begin
      case (index)
        IDX_ID: local_rdata = ID_VALUE;
        IDX_CTRL: local_rdata[0] = cfg_load;
        IDX_STATUS: local_rdata[3:0] = {st_queue_empty, st_period_active, st_holdoff, st_load_active};
        IDX_THRESH_MULT: local_rdata[11:0] = cfg_thresh_mult;
        IDX_NOISE_INIT: local_rdata = cfg_noise_init;
        IDX_NOISE_FLOOR: local_rdata = cfg_noise_floor;
        IDX_NOISE_SHIFT: local_rdata[3:0] = cfg_noise_shift;
        IDX_CORR_SHIFT: local_rdata[3:0] = cfg_corr_shift;
        IDX_TIME_WIN: local_rdata[15:0] = cfg_time_win;
        IDX_SCALE_WIN: local_rdata[11:0] = cfg_scale_win;
        IDX_SET_COUNT: local_rdata = st_set_count;
        IDX_DROP_COUNT: local_rdata[15:0] = st_drop_count;
        IDX_CTX_VALID_LO: local_rdata = st_ctx_valid[31:0];
        IDX_CTX_VALID_HI: local_rdata = st_ctx_valid[63:32];
        default: local_rdata = '0;
      endcase
    end
  end

  // unit clock: open from the bridge's start until the access is done
  logic rf_clk;

  unit_clock_gate u_unit_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .cause     (rf_start || rstate != R_IDLE || rf_done),
    .hold_open (bist_hold),
    .en        (rf_clk_en),
    .gclk      (rf_clk)
  );

  // configuration registers
  always_ff @(posedge rf_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_load <= 1'b0;
      cfg_thresh_mult <= 12'h0A0;
      cfg_noise_init <= 32'h0001_0000;
      cfg_noise_floor <= 32'h0000_0100;
      cfg_noise_shift <= 4'd4;
      cfg_corr_shift <= 4'd12;
      cfg_time_win <= 16'd8;
      cfg_scale_win <= 12'h100;
    end else if (rf_start && rf_write && sel_local_rw) begin
      case (index)
        IDX_CTRL: cfg_load <= rf_wdata[0];
        IDX_THRESH_MULT: cfg_thresh_mult <= rf_wdata[11:0];
        IDX_NOISE_INIT: cfg_noise_init <= rf_wdata;
        IDX_NOISE_FLOOR: cfg_noise_floor <= rf_wdata;
        IDX_NOISE_SHIFT: cfg_noise_shift <= rf_wdata[3:0];
        IDX_CORR_SHIFT: cfg_corr_shift <= rf_wdata[3:0];
        IDX_TIME_WIN: cfg_time_win <= rf_wdata[15:0];
        IDX_SCALE_WIN: cfg_scale_win <= rf_wdata[11:0];
        default: ;
      endcase
    end
  end

  // An access that its neighbour has not answered after 16,383 cycles ends with ERROR. After a core reset
  // every neighbour answers well within that (a replica access waits at most for the end of a period,
  // about 6,300 cycles at 3 lanes), so only a power-up state that no core reset has cleared reaches it:
  // a scheduler, context engine or partition that holds a task with nothing in flight.
  logic [13:0] wait_count;
  logic        wait_over;

  assign wait_over = &wait_count;

  // access sequencing
  always_ff @(posedge rf_clk or negedge rst_n) begin
    if (!rst_n) begin
      rstate <= R_IDLE;
      rf_done <= 1'b0;
      wait_count <= '0;
    end else begin
      rf_done <= 1'b0;
      wait_count <= (rstate == R_IDLE) ? '0 : wait_count + 14'd1;
      case (rstate)
        R_IDLE: begin
          if (rf_start) begin
            if (error || sel_local_rw || sel_local_ro || sel_noise) begin
              rf_done <= 1'b1;
            end else if (sel_context) begin
              rstate <= R_CONTEXT;
            end else begin
              rstate <= R_PARTITION;
            end
          end
        end

        R_CONTEXT: begin
          if (ctxrd_ack || wait_over) begin
            rstate <= R_IDLE;
            rf_done <= 1'b1;
          end
        end

        R_PARTITION: begin
          if (pacc_ack || wait_over) begin
            rstate <= R_IDLE;
            rf_done <= 1'b1;
          end
        end

        default: rstate <= R_IDLE;
      endcase
    end
  end

  // response data
  always_ff @(posedge rf_clk) begin
    if (rstate == R_IDLE && rf_start) begin
      rf_error <= error;
      rf_rdata <= (error || rf_write) ? '0 : local_rdata;
    end else if (rstate == R_CONTEXT && ctxrd_ack) begin
      rf_rdata <= ctxrd_data;
    end else if (rstate == R_PARTITION && pacc_ack) begin
      rf_rdata <= rf_write ? '0 : pacc_rdata;
    end else if (rstate != R_IDLE && wait_over) begin
      rf_error <= 1'b1;
      rf_rdata <= '0;
    end
  end

  // the bridge starts an access only while no other is open here
  assign rf_ready = (rstate == R_IDLE);

  // The requests are decoded from the state, not kept in flip-flops of their own. A power-up state could
  // otherwise hold an access with its request low, which no neighbour answers before a core reset.
  assign ctxrd_req = (rstate == R_CONTEXT);
  assign pacc_req = (rstate == R_PARTITION);

  // request fields come from the bridge, which holds them until rf_done
  assign ctxrd_index = rf_addr[10:5];
  assign ctxrd_word = rf_addr[4:2];
  assign pacc_write = rf_write;
  assign pacc_all = rf_write && (sel_recip || sel_replica_all);
  assign pacc_part = sel_replica ? rf_addr[13:12] : 2'd0;
  assign pacc_addr = sel_recip ? {8'h80, index[2:0]} : {1'b0, rf_addr[11:2]};
  assign pacc_wdata = rf_wdata;

endmodule
