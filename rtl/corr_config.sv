module corr_config
  import morwell_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              cfg_valid,
  input  logic                              cfg_write,
  input  logic [10:0]                       cfg_addr,
  input  logic [31:0]                       cfg_wdata,
  output logic                              cfg_ready,
  output logic [31:0]                       cfg_rdata,
  output logic [SCALES-1:0][RECIP_BITS-1:0] recip,
  output logic                              replica_en,
  output logic                              replica_we,
  output logic [8:0]                        replica_addr,
  output logic [63:0]                       replica_wdata,
  output logic [63:0]                       replica_wmask,
  input  logic [63:0]                       replica_rdata
);

  logic        gclk;
  logic        unit_active;
  logic        accept;
  logic        busy;
  logic [1:0]  step;
  logic        request_write;
  logic        request_replica;
  logic        request_recip;
  logic        request_half;
  logic [2:0]  request_scale;
  logic        recip_write;
  logic [31:0] read_value;

  assign unit_active = cfg_valid || busy;

  clock_gate u_gate (
    .clk     (clk),
    .en      (unit_active),
    .test_en (scan_en || !rst_n),
    .gclk    (gclk)
  );

  // one access at a time, answered four cycles after it is taken
  assign accept = cfg_valid && !busy;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      replica_en <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      replica_en <= accept && !cfg_addr[10];
      cfg_ready <= busy && (step == 2'd2);
      if (accept) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 1'b1;
        if (step == 2'd3) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // what the read answers; replica words below 0x400, reciprocal energies at 0x400 to 0x407
  always_ff @(posedge gclk) begin
    if (accept) begin
      request_write <= cfg_write;
      request_replica <= !cfg_addr[10];
      request_recip <= cfg_addr[10] && (cfg_addr[9:3] == '0);
      request_half <= cfg_addr[0];
      request_scale <= cfg_addr[2:0];
    end
  end

  // the replica port and the energy registers take address and data from the ports, which
  // are held until cfg_ready
  assign replica_we = cfg_write;
  assign replica_addr = cfg_addr[9:1];
  assign replica_wdata = {cfg_wdata, cfg_wdata};
  assign replica_wmask = {{32{cfg_addr[0]}}, {32{!cfg_addr[0]}}};

  // reciprocal energies
  assign recip_write = busy && (step == 2'd0) && cfg_write && cfg_addr[10] && (cfg_addr[9:3] == '0);

  for (genvar s = 0; s < SCALES; s++) begin : g_recip
    logic                  recip_clk;
    logic [RECIP_BITS-1:0] value;

    clock_gate u_recip_gate (
      .clk     (clk),
      .en      (recip_write && cfg_addr[2:0] == 3'(s)),
      .test_en (scan_en || !rst_n),
      .gclk    (recip_clk)
    );

    always_ff @(posedge recip_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= cfg_wdata[RECIP_BITS-1:0];
      end
    end

    assign recip[s] = value;
  end

  // read data with cfg_ready, from the replica's read register (two cycles after the read) or the
  // energy registers
  always_comb begin
    if (!cfg_ready || request_write) begin
      read_value = '0;
    end else if (request_replica) begin
      read_value = request_half ? replica_rdata[63:32] : replica_rdata[31:0];
    end else if (request_recip) begin
      read_value = 32'(recip[request_scale]);
    end else begin
      read_value = '0;
    end
  end

  assign cfg_rdata = read_value;

  // the request stays on the ports until it is answered
  assert property (@(posedge clk) disable iff (!rst_n)
                   (cfg_valid && !cfg_ready) |=>
                   (!cfg_valid || $stable({cfg_write, cfg_addr, cfg_wdata})))
    else $error("configuration request changed before cfg_ready");

endmodule
