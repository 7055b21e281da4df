module top_ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        core_down_hclk,
  input  logic        core_busy_hclk,
  input  logic        clk,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        hclk_up_clk,
  input  logic        bist_hold,
  output logic        rf_start,
  output logic        rf_write,
  output logic [15:2] rf_addr,
  output logic [31:0] rf_wdata,
  input  logic        rf_done,
  input  logic        rf_error,
  input  logic [31:0] rf_rdata,
  input  logic        rf_ready,
  output logic        rf_idle,
  output logic        bridge_clk_en
);

  typedef enum logic [1:0] {
    H_IDLE,
    H_DATA,
    H_WAIT,
    H_ERROR
  } hstate_t;

  typedef enum logic [1:0] {
    C_IDLE,
    C_ACCESS,
    C_ACK
  } cstate_t;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  hstate_t     hstate;
  logic        req;
  logic        ack;
  logic        req_clk;
  logic        ack_hclk;
  logic        accept;
  logic        legal;
  logic [15:2] addr_hclk;
  logic        write_hclk;
  logic [31:0] wdata_hclk;

  cstate_t     cstate;
  logic        req_ready;
  logic        stale;
  logic        resp_error;
  logic [31:0] resp_rdata;

  // hclk half
  assign accept = hsel && hready && (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ);
  assign legal = !core_down_hclk && !core_busy_hclk && (hsize == 3'd2) && (haddr[1:0] == 2'd0);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hstate <= H_IDLE;
      req <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (hstate)
        H_IDLE: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (accept && legal) begin
            hstate <= H_DATA;
            hreadyout <= 1'b0;
          end else if (accept) begin
            hstate <= H_ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end
        end

        // hwdata is valid here, and the request rises with it once the previous acknowledge has dropped
        H_DATA: begin
          hstate <= H_WAIT;
          req <= ~ack_hclk;
        end

        H_WAIT: begin
          if (req && ack_hclk) begin
            req <= 1'b0;
            if (resp_error) begin
              hstate <= H_ERROR;
              hresp <= 1'b1;
            end else begin
              hstate <= H_IDLE;
              hreadyout <= 1'b1;
            end
          end else if (core_down_hclk) begin
            // the core went into reset with the request open
            req <= 1'b0;
            hstate <= H_ERROR;
            hresp <= 1'b1;
          end else if (!ack_hclk) begin
            req <= 1'b1;
          end
        end

        H_ERROR: begin
          hstate <= H_IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b1;
        end

        default: hstate <= H_IDLE;
      endcase
    end
  end

  // Read data is driven for one cycle after a read completes and is zero otherwise. Its gate opens
  // while a transfer waits and while the data is not zero.
  logic rdata_clk;
  logic complete;

  assign complete = (hstate == H_WAIT) && req && ack_hclk && !resp_error;

  clock_gate u_rdata_gate (
    .clk     (hclk),
    .en      ((hstate == H_WAIT) || hrdata != '0),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (complete && !write_hclk) begin
      hrdata <= resp_rdata;
    end else begin
      hrdata <= '0;
    end
  end

  // Transfer held while the request is high. The address phase is taken on the port's own decode, at
  // the edge where it arrives.
  logic addr_clk;
  logic wdata_clk;

  clock_gate u_addr_gate (
    .clk     (hclk),
    .en      (hstate == H_IDLE && accept),
    .test_en (scan_en),
    .gclk    (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr_hclk <= haddr[15:2];
    write_hclk <= hwrite;
  end

  clock_gate u_wdata_gate (
    .clk     (hclk),
    .en      (hstate == H_DATA),
    .test_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_hclk <= hwdata;
  end

  // handshake synchronizers
  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (req),
    .q     (req_clk)
  );

  sync_bit u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack),
    .q     (ack_hclk)
  );

  // clk half. The request counts only while the register file is idle, so that an access that the
  // bridge did not start (one left open by a power-up state that no core reset cleared) ends before
  // the bridge starts its own, and its completion can't end the transfer.
  assign req_ready = req_clk && rf_ready;

  // unit clock of the clk half: open while a request, an access or an acknowledge is open
  logic bridge_clk;

  unit_clock_gate u_unit_gate (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cause     (req_clk || cstate != C_IDLE || ack || rf_start),
    .hold_open (bist_hold),
    .en        (bridge_clk_en),
    .gclk      (bridge_clk)
  );

  always_ff @(posedge bridge_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cstate <= C_IDLE;
      ack <= 1'b0;
      rf_start <= 1'b0;
      stale <= 1'b0;
    end else begin
      rf_start <= 1'b0;
      case (cstate)
        C_IDLE: begin
          if (req_ready && hclk_up_clk) begin
            if (bist_hold) begin
              cstate <= C_ACK;
              ack <= 1'b1;
            end else begin
              cstate <= C_ACCESS;
              rf_start <= 1'b1;
              stale <= 1'b0;
            end
          end
        end

        // a started access always completes. After an hclk reset its result is dropped, because the
        // request now high may belong to a new transfer.
        C_ACCESS: begin
          if (!hclk_up_clk) begin
            stale <= 1'b1;
          end
          if (rf_done) begin
            if (hclk_up_clk && !stale) begin
              cstate <= C_ACK;
              ack <= 1'b1;
            end else begin
              cstate <= C_IDLE;
            end
          end else if (stale && rf_ready && !rf_start) begin
            // a stale access that the register file does not hold (a power-up state) never completes
            cstate <= C_IDLE;
          end
        end

        C_ACK: begin
          if (!req_ready || !hclk_up_clk) begin
            cstate <= C_IDLE;
            ack <= 1'b0;
          end
        end

        default: cstate <= C_IDLE;
      endcase

      // An acknowledge left high outside C_ACK by a power-up state would end the first transfer after the
      // release of hresetn with a held response, so it clears while hclk is in reset.
      if (!hclk_up_clk) begin
        ack <= 1'b0;
      end
    end
  end

  // transfer taken over from hclk under the synchronized request
  always_ff @(posedge bridge_clk) begin
    if (cstate == C_IDLE && req_ready) begin
      rf_write <= write_hclk;
      rf_addr <= addr_hclk;
      rf_wdata <= wdata_hclk;
    end
  end

  // response held while the acknowledge is high
  always_ff @(posedge bridge_clk) begin
    if (cstate == C_IDLE && req_ready) begin
      resp_error <= 1'b1;
      resp_rdata <= '0;
    end else if (cstate == C_ACCESS && rf_done) begin
      resp_error <= rf_error;
      resp_rdata <= rf_rdata;
    end
  end

  assign rf_idle = (cstate == C_IDLE);

endmodule
