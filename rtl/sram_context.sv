module sram_context (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] bist_dout
);

  logic [63:0] dout;
  logic        rd_pending;
  logic        read_clk;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read data, functional or bist, is registered beside the macro pins
  always_ff @(posedge clk) begin
    rd_pending <= (en && !we) || (bist_en && bist_ren);
  end

  // The read registers take the macro's output behind a clock gate, not through an enable multiplexer,
  // so that the macro's clock can lead them and the read path gets the lead.
  clock_gate u_read_gate (
    .clk     (clk),
    .en      (rd_pending),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

  assign bist_dout = rdata;

endmodule
