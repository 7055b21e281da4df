`include "morwell_tb_pkg.sv"
`include "tb_ahb_master.sv"
`include "tb_tap_master.sv"

module xprop_tb;

  `include "top_harness.svh"

  // handshake pins of each partition, both directions; met_quad and cfg_write are payload and are
  // judged only while their valid is high
  `define PARTITION_CONTROLS(p) {p.pass_busy, p.met_valid, p.cfg_ready, p.bist_done, p.smp_valid, p.pass_start, \
                                 p.cxl_valid, p.cfg_valid, p.bist_start, p.met_valid ? p.met_quad : 1'b0, \
                                 p.cfg_valid ? p.cfg_write : 1'b0}

  localparam int PARTITION_CONTROL_COUNT = 11;
  localparam string PARTITION_CONTROL_NAMES[PARTITION_CONTROL_COUNT] = '{"pass_busy", "met_valid", "cfg_ready",
      "bist_done", "smp_valid", "pass_start", "cxl_valid", "cfg_valid", "bist_start", "met_quad", "cfg_write"};

  wire [PARTITION_CONTROL_COUNT-1:0] partition_controls[4];
  assign partition_controls[0] = `PARTITION_CONTROLS(dut.u_part0);
  assign partition_controls[1] = `PARTITION_CONTROLS(dut.u_part1);
  assign partition_controls[2] = `PARTITION_CONTROLS(dut.u_part2);
  assign partition_controls[3] = `PARTITION_CONTROLS(dut.u_part3);

  // An unknown control is a failure from the end of reset on, sampled at each edge of its own clock.
  // The first cycle of each is kept, so that one run lists every signal that goes unknown.
  bit judging = 1'b0;
  longint unsigned samples_taken = 0;
  longint unsigned first_unknown[string];

  task automatic judge(string name, logic value);
    samples_taken++;
    if ($isunknown(value) && !first_unknown.exists(name)) begin
      first_unknown[name] = cycle;
      $display("XPROP FAIL %s is %b after reset, clk cycle %0d (%0.1f ns)", name, value, cycle, $realtime);
    end
  endtask

  // metric beats of one partition, to see that the passes ran
  int metric_beats = 0;

  always @(posedge clk) begin
    if (judging) begin
      metric_beats += dut.u_part0.met_valid === 1'b1;
      judge("smp_ready", smp_ready);
      judge("rpt_valid", rpt_valid);
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < PARTITION_CONTROL_COUNT; k++) begin
          judge($sformatf("u_part%0d.%s", p, PARTITION_CONTROL_NAMES[k]),
                partition_controls[p][PARTITION_CONTROL_COUNT - 1 - k]);
        end
      end
    end
  end

  always @(posedge hclk) begin
    if (judging) begin
      judge("hreadyout", hreadyout);
      judge("hresp", hresp);
    end
  end

  // tdo is driven at every falling edge, with 0 outside the shift states
  always @(posedge tck) begin
    if (judging) begin
      judge("tdo", tdo);
    end
  end

  task automatic send_set(int sequence_number);
    for (int h = 0; h < 8; h++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_data = {5'(sequence_number), 3'(h), 12'($urandom), 12'($urandom)};
      do begin
        @(posedge clk);
      end while (smp_ready !== 1'b1);
    end
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  initial begin
    logic [63:0] captured;
    logic [31:0] status;

    watchdog_ns = 200000.0;
    @(posedge rst_n);
    judging = 1'b1;

    // history clear after reset
    wait_cycles(600);
    check({dut.u_part3.pass_busy, dut.u_part2.pass_busy, dut.u_part1.pass_busy, dut.u_part0.pass_busy} === 4'h0,
          "a partition is still busy 600 cycles after reset");

    // a few register accesses, one refused
    ahb.expect_read(ADDR_ID, ID_VALUE, "ID");
    ahb.write(ADDR_THRESH_MULT, 32'h123);
    ahb.expect_read(ADDR_THRESH_MULT, 32'h123, "THRESH_MULT");
    ahb.expect_error(1'b1, ADDR_ID, 3'd2, "write to ID");

    // one IDCODE read
    tap.go_idle();
    tap.shift_data(32, 64'h0, captured);
    check(captured[31:0] === IDCODE_VALUE, $sformatf("IDCODE %h", captured[31:0]));

    // two sample sets, each starting a search pass in every partition
    send_set(0);
    send_set(1);
    wait_cycles(3000);
    ahb.read(ADDR_STATUS, status);
    check(status[STATUS_PERIOD] === 1'b0, $sformatf("period still active, STATUS %h", status));
    ahb.expect_read(ADDR_SET_COUNT, 32'd2, "SET_COUNT");
    check(metric_beats == 4, $sformatf("%0d metric beats from two search passes, expected 4", metric_beats));

    if (first_unknown.size() > 0) begin
      $fatal(1, "XPROP FAIL %0d control signals went unknown after reset", first_unknown.size());
    end
    $display("XPROP PASS %0d samples of %0d control signals over %0d clk cycles", samples_taken,
             5 + 4 * PARTITION_CONTROL_COUNT, cycle);
    $finish;
  end

endmodule
