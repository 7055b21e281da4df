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
  logic [10:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_replica;
  logic        request_recip;
  logic [31:0] read_value;

  assign unit_active = cfg_valid || busy;

  clock_gate u_gate (
    .clk     (clk),
    .en      (unit_active),
    .test_en (scan_en),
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

  always_ff @(posedge gclk) begin
    if (accept) begin
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  // replica words below 0x400, reciprocal energies at 0x400 to 0x407
  assign request_replica = !request_addr[10];
  assign request_recip = request_addr[10] && (request_addr[9:3] == '0);

  // replica port, driven straight from the request registers
  assign replica_we = request_write;
  assign replica_addr = request_addr[9:1];
  assign replica_wdata = {request_wdata, request_wdata};
  assign replica_wmask = {{32{request_addr[0]}}, {32{!request_addr[0]}}};

  // reciprocal energies
  for (genvar s = 0; s < SCALES; s++) begin : g_recip
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        recip[s] <= '0;
      end else if (busy && step == 2'd0 && request_write && request_recip && request_addr[2:0] == 3'(s)) begin
        recip[s] <= request_wdata[RECIP_BITS-1:0];
      end
    end
  end

  // read data, two cycles after the replica read
  always_comb begin
    if (request_write) begin
      read_value = '0;
    end else if (request_replica) begin
      read_value = request_addr[0] ? replica_rdata[63:32] : replica_rdata[31:0];
    end else if (request_recip) begin
      read_value = 32'(recip[request_addr[2:0]]);
    end else begin
      read_value = '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (busy && step == 2'd2) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
