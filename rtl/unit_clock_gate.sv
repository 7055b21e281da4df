module unit_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cause,
  input  logic hold_open,
  output logic en,
  output logic gclk
);

  // The gate stays open for three cycles after its cause, so that every pulse the unit raised in its
  // last busy cycle can fall. It is open through a BIST and while reset is held.
  logic [1:0] tail;

  assign en = cause || hold_open || tail != '0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (cause || hold_open) begin
      tail <= 2'd3;
    end else if (tail != '0) begin
      tail <= tail - 2'd1;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (en),
    .test_en (scan_en || !rst_n),
    .gclk    (gclk)
  );

endmodule
