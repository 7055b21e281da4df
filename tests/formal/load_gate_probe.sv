// The TAP and the bridge's hclk half with their load gates, for the comparison with release 2.0's text
module load_gate_probe (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  input  logic        core_down_tck,
  input  logic        bist_ack,
  input  logic        bist_done,
  input  logic        bist_running,
  input  logic [17:0] bist_fail_flags,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  input  logic        core_down_hclk,
  input  logic        core_busy_hclk,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        hclk_up_clk,
  input  logic        bist_hold,
  input  logic        rf_done,
  input  logic        rf_error,
  input  logic [31:0] rf_rdata,
  input  logic        rf_ready,
  output logic [3:0]  tap_state,
  output logic [3:0]  tap_ir,
  output logic        tap_fail_load,
  output logic [20:0] tap_status,
  output logic [2:0]  tap_done_stages,
  output logic [3:0]  ir_shift,
  output logic [31:0] dr_shift,
  output logic [17:0] fail_hold,
  output logic [1:0]  hstate,
  output logic        accept,
  output logic        req,
  output logic        ack_hclk,
  output logic        resp_error,
  output logic [31:0] resp_rdata,
  output logic        write_hclk,
  output logic [13:0] addr_hclk,
  output logic [31:0] wdata_hclk,
  output logic [31:0] hrdata
);

  top_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (),
    .scan_en         (1'b0),
    .core_down_tck   (core_down_tck),
    .bist_req        (),
    .bist_ack        (bist_ack),
    .bist_done       (bist_done),
    .bist_running    (bist_running),
    .bist_fail_flags (bist_fail_flags)
  );

  top_ahb_bridge u_bridge (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (),
    .hresp          (),
    .core_down_hclk (core_down_hclk),
    .core_busy_hclk (core_busy_hclk),
    .clk            (clk),
    .core_clk       (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .hclk_up_clk    (hclk_up_clk),
    .bist_hold      (bist_hold),
    .rf_start       (),
    .rf_write       (),
    .rf_addr        (),
    .rf_wdata       (),
    .rf_done        (rf_done),
    .rf_error       (rf_error),
    .rf_rdata       (rf_rdata),
    .rf_ready       (rf_ready),
    .rf_idle        (),
    .bridge_clk_en  ()
  );

  assign tap_state = u_tap.state;
  assign tap_ir = u_tap.ir;
  assign tap_fail_load = u_tap.fail_load;
  assign tap_status = u_tap.status;
  assign tap_done_stages = {u_tap.u_done_sync.stage1, u_tap.done_tck, u_tap.status_done};
  assign ir_shift = u_tap.ir_shift;
  assign dr_shift = u_tap.dr_shift;
  assign fail_hold = u_tap.fail_hold;
  assign hstate = u_bridge.hstate;
  assign accept = u_bridge.accept;
  assign req = u_bridge.req;
  assign ack_hclk = u_bridge.ack_hclk;
  assign resp_error = u_bridge.resp_error;
  assign resp_rdata = u_bridge.resp_rdata;
  assign write_hclk = u_bridge.write_hclk;
  assign addr_hclk = u_bridge.addr_hclk;
  assign wdata_hclk = u_bridge.wdata_hclk;

endmodule
