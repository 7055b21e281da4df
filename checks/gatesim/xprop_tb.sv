`include "morwell_tb_pkg.sv"
`include "tb_ahb_master.sv"
`include "tb_tap_master.sv"

module xprop_tb;

  import morwell_tb_pkg::*;

  localparam real CLK_PERIOD = 6.9444;
  localparam real HCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real RESET_NS = 200.0;

  // The start state is set up at 0.1 ns and looked at at 0.2 ns. The resets are asserted at 0.25 ns and judged at
  // 1 ns, before the first clock edge, so that a flop without reset still shows its start value there. hclk and
  // tck rise together every 100 ns from 99 ns on, and a release 1.25 ns after such an edge lets the first
  // transfers be taken at their next rising edge.
  localparam real UNKNOWN_NS = 0.1;
  localparam real START_LOOK_NS = 0.2;
  localparam real ASSERT_NS = 0.25;
  localparam real FIRST_LOOK_NS = 1.0;
  localparam real CLK_START_NS = 1.9;
  localparam real COMMON_EDGE_NS = 99.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #(CLK_START_NS);
    forever begin
      clk = ~clk;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    #9.0;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    #24.0;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  longint unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        trst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = 32'h0;
  logic        smp_ready;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready = 1'b1;
  logic        hsel;
  logic        hwrite;
  logic        hready;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic [19:0] scan_out;

  morwell_det dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .smp_ready (smp_ready),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .hwrite    (hwrite),
    .hready    (hready),
    .haddr     (haddr),
    .htrans    (htrans),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (20'h0),
    .scan_out  (scan_out)
  );

  tb_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  tb_tap_master tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  `include "xprop_start.svh"

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // A power-up state can hold an access that only the register file's wait limit ends, 16,383 clk cycles
  // or about 6,400 hclk cycles, and a transfer can meet two in a row, so the master waits longer than that.
  realtime watchdog_ns = 1000000.0;

  initial begin
    ahb.wait_limit = 14000;
  end

  initial begin
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        $fatal(1, "WATCHDOG FAIL run still going at %0.0f ns", $realtime);
      end
    end
  end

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

  // case: the resets it asserts, and whether their domains start unknown
  string case_name;
  bit core_reset;
  bit bus_reset;
  bit port_reset;
  bit unknown_start;
  bit core_defined;
  bit port_defined;

  // Each domain whose reset the case asserts is judged from the first look on, at each edge of its own clock.
  // An unknown control fails, and so does a port that leaves its reset value while its reset is asserted. The
  // first miss of each signal is kept, so that one run lists them all.
  bit judge_core = 1'b0;
  bit judge_bus = 1'b0;
  bit judge_port = 1'b0;
  longint unsigned samples_taken = 0;
  int signals_judged = 0;
  longint unsigned first_miss[string];
  int metric_beats = 0;
  int bist_starts = 0;

  task automatic miss(string name, string text);
    if (!first_miss.exists(name)) begin
      first_miss[name] = cycle;
      $display("XPROP FAIL %s: %s %s, clk cycle %0d (%0.1f ns)", case_name, name, text, cycle, $realtime);
    end
  endtask

  task automatic judge(string name, logic value);
    samples_taken++;
    if ($isunknown(value)) begin
      miss(name, $sformatf("is %b after its reset was asserted", value));
    end
  endtask

  // a port of a domain that starts unknown must show X before the reset, and any other port 0 or 1
  task automatic expect_start(string name, logic value, bit unknown);
    if ($isunknown(value) != unknown) begin
      $fatal(1, "XPROP FAIL %s: the start state did not take, %s is %b before the reset", case_name, name, value);
    end
  endtask

  task automatic look_at_start(string unknown);
    expect_start("smp_ready", smp_ready, unknown == "all" || unknown == "clk");
    expect_start("u_part0.pass_busy", dut.u_part0.pass_busy, unknown == "all" || unknown == "clk");
    expect_start("hreadyout", hreadyout, unknown == "all" || unknown == "hclk");
    expect_start("tdo", tdo, unknown == "all" || unknown == "tck");
  endtask

  // Waits until 1 ns after a rise of hclk and tck together, later than the given time, such that no clk edge
  // falls in the next 1 ns. From there the start state and the resets follow the timing of power-up.
  task automatic wait_quiet_moment(realtime after);
    real half;
    realtime common_edge;
    realtime next_clk_edge;
    half = CLK_PERIOD / 2.0;
    common_edge = COMMON_EDGE_NS;
    forever begin
      next_clk_edge = CLK_START_NS + half * $ceil((common_edge + 1.0 - CLK_START_NS) / half);
      if (common_edge >= after && next_clk_edge > common_edge + 2.1) begin
        break;
      end
      common_edge += 100.0;
    end
    #(common_edge + 1.0 - $realtime);
  endtask

  task automatic expect_in_reset(string name, logic value, logic expected);
    if (value !== expected) begin
      miss({name, " in reset"}, $sformatf("is %b while its reset is low, expected %b", value, expected));
    end
  endtask

  // rpt_valid must also stay low after a core reset, because the hold-off allows no report in this run
  task automatic judge_core_domain();
    metric_beats += dut.u_part0.met_valid === 1'b1;
    bist_starts += dut.u_part0.bist_start === 1'b1;
    judge("smp_ready", smp_ready);
    judge("rpt_valid", rpt_valid);
    if (rpt_valid === 1'b1) begin
      miss("rpt_valid high", "is 1 during the hold-off");
    end
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < PARTITION_CONTROL_COUNT; k++) begin
        judge($sformatf("u_part%0d.%s", p, PARTITION_CONTROL_NAMES[k]),
              partition_controls[p][PARTITION_CONTROL_COUNT - 1 - k]);
      end
    end
    if (!rst_n) begin
      expect_in_reset("smp_ready", smp_ready, 1'b0);
      expect_in_reset("rpt_valid", rpt_valid, 1'b0);
    end
  endtask

  task automatic judge_bus_domain();
    judge("hreadyout", hreadyout);
    judge("hresp", hresp);
    if (!hresetn) begin
      expect_in_reset("hreadyout", hreadyout, 1'b1);
      expect_in_reset("hresp", hresp, 1'b0);
      expect_in_reset("hrdata", hrdata !== 32'h0, 1'b0);
    end
  endtask

  // tdo is driven at every falling edge, with 0 outside the shift states
  task automatic judge_port_domain();
    judge("tdo", tdo);
    if (!trst_n) begin
      expect_in_reset("tdo", tdo, 1'b0);
    end
  endtask

  always @(posedge clk) begin
    if (judge_core) begin
      judge_core_domain();
    end
  end

  always @(posedge hclk) begin
    if (judge_bus) begin
      judge_bus_domain();
    end
  end

  always @(posedge tck) begin
    if (judge_port) begin
      judge_port_domain();
    end
  end

  // samples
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

  // A word is offered from the release on and must be taken by the fifth clk edge, three edges after the core
  // leaves reset on the second. Then two sets start a search pass each, unless a BIST runs instead: a TAP that
  // starts in a random state without its reset may hold an open BIST request, which the core may take.
  task automatic core_traffic();
    int edges;
    smp_valid = 1'b1;
    smp_data = {5'd31, 3'd0, 24'h0};
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (smp_ready !== 1'b1 && edges < 5);
    check(smp_ready === 1'b1, $sformatf("%s: the first sample word is not taken at clk edge %0d after the release",
                                        case_name, edges));
    @(negedge clk);
    smp_valid = 1'b0;

    send_set(0);
    send_set(1);
    wait_cycles(3000);
    if (port_defined) begin
      check(metric_beats == 4, $sformatf("%s: %0d metric beats from two search passes, expected 4", case_name,
                                         metric_beats));
    end else begin
      check(metric_beats >= 4 || bist_starts > 0, $sformatf("%s: %0d metric beats and no BIST", case_name,
                                                             metric_beats));
    end
  endtask

  // The first transfer is taken at the first hclk edge after the release. It may meet a core that is still in
  // reset, and a core that starts in a random state without its reset may stay busy or in reset for good
  // (a BIST soft reset drawn high), so there every transfer need only end. Where the core was reset too, the
  // reads are repeated until one ends OKAY, and the later transfers must end as the register map gives.
  task automatic bus_traffic();
    logic [31:0] data;
    int result;
    int waits;
    realtime give_up;

    ahb.transfer(1'b0, ADDR_ID, 32'h0, 3'd2, data, result, waits);
    check(result == RESULT_ERROR || (result == RESULT_OKAY && data === id_value()),
          $sformatf("%s: first read after the release gave %s %h", case_name, ahb.result_text(result), data));

    if (!core_defined) begin
      ahb.transfer(1'b1, ADDR_THRESH_MULT, 32'h123, 3'd2, data, result, waits);
      ahb.transfer(1'b0, ADDR_THRESH_MULT, 32'h0, 3'd2, data, result, waits);
      ahb.transfer(1'b1, ADDR_ID, 32'h0, 3'd2, data, result, waits);
      check(result == RESULT_ERROR, $sformatf("%s: write to ID answered %s", case_name, ahb.result_text(result)));
      return;
    end

    give_up = $realtime + 20000.0;
    while (result != RESULT_OKAY) begin
      check($realtime < give_up, $sformatf("%s: ID reads still answer ERROR", case_name));
      repeat (20) begin
        @(posedge hclk);
      end
      ahb.transfer(1'b0, ADDR_ID, 32'h0, 3'd2, data, result, waits);
    end
    check(data === id_value(), $sformatf("%s: ID read gave %h", case_name, data));
    ahb.write(ADDR_THRESH_MULT, 32'h123);
    ahb.expect_read(ADDR_THRESH_MULT, 32'h123, "THRESH_MULT");
    ahb.expect_error(1'b1, ADDR_ID, 3'd2, "write to ID");
    ahb.write(ADDR_RECIP + 16'd12, 32'h1357);
    ahb.expect_read(ADDR_RECIP + 16'd12, 32'h1357, "RECIP[3]");
  endtask

  task automatic port_traffic();
    logic [63:0] captured;
    logic [BIST_STATUS_BITS-1:0] status;
    tap.go_idle();
    tap.shift_data(32, 64'h0, captured);
    check(captured[31:0] === IDCODE_VALUE, $sformatf("%s: IDCODE %h", case_name, captured[31:0]));
    tap.read_bist_status(status);
    check(!$isunknown(status), $sformatf("%s: BIST status %b", case_name, status));
  endtask

  initial begin
    logic [31:0] status;
    string domain;
    string start_text;

    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "XPROP FAIL no +case given");
    end
    case (case_name)
      "x_all": {core_reset, bus_reset, port_reset, unknown_start} = 4'b1111;
      "x_rst_n": {core_reset, bus_reset, port_reset, unknown_start} = 4'b1001;
      "x_hresetn": {core_reset, bus_reset, port_reset, unknown_start} = 4'b0101;
      "x_trst_n": {core_reset, bus_reset, port_reset, unknown_start} = 4'b0011;
      "random_all": {core_reset, bus_reset, port_reset, unknown_start} = 4'b1110;
      "random_rst_n": {core_reset, bus_reset, port_reset, unknown_start} = 4'b1000;
      "random_hresetn": {core_reset, bus_reset, port_reset, unknown_start} = 4'b0100;
      "random_trst_n": {core_reset, bus_reset, port_reset, unknown_start} = 4'b0010;
      default: $fatal(1, "XPROP FAIL unknown case %s", case_name);
    endcase

    // x_all starts from X alone, and the other cases start the cells and memories in a random state
    domain = "none";
    if (unknown_start && case_name != "x_all") begin
      domain = core_reset ? "clk" : bus_reset ? "hclk" : "tck";
    end
    if (UNKNOWN_DOMAIN != domain) begin
      $fatal(1, "XPROP FAIL %s: the start tasks are those of %s, not %s", case_name, UNKNOWN_DOMAIN, domain);
    end
    core_defined = core_reset || domain != "none";
    port_defined = port_reset || domain != "none";
    start_text = case_name == "x_all" ? "all unknown at power-up" : domain == "none" ? "all random at power-up" :
                 $sformatf("%0d %s cells made unknown while idle", UNKNOWN_CELLS, domain);

    // the start state is changed after time 0, where the simulator may still settle its random draw
    #(UNKNOWN_NS);
    if (case_name != "x_all") begin
      randomize_memories();
    end
    #(START_LOOK_NS - UNKNOWN_NS);
    look_at_start(case_name == "x_all" ? "all" : "none");
    #(ASSERT_NS - START_LOOK_NS);

    // A domain that starts unknown while the others run would hand its unknown data across a handshake that a
    // random start left open, and the other domains have no reset here to clear it. So the x_ cases with one
    // reset first bring the whole design out of a reset of all three, then make that one domain unknown while
    // the others are idle, and assert its reset before any clock edge.
    if (domain != "none") begin
      rst_n = 1'b0;
      hresetn = 1'b0;
      trst_n = 1'b0;
      #(RESET_NS);
      rst_n = 1'b1;
      hresetn = 1'b1;
      trst_n = 1'b1;
      wait_quiet_moment(1000.0);
      #(UNKNOWN_NS);
      make_unknown(1'b0);
      if (domain == "clk") begin
        make_reads_unknown();
      end

      // a flop held in reset keeps its 0 against the notifier, so a second pass follows
      #(0.01);
      make_unknown(1'b1);
      #(START_LOOK_NS - UNKNOWN_NS - 0.01);
      look_at_start(domain);
      #(ASSERT_NS - START_LOOK_NS);
    end

    // minimum length, the other clocks running and the other resets high
    rst_n = !core_reset;
    hresetn = !bus_reset;
    trst_n = !port_reset;

    #(FIRST_LOOK_NS - ASSERT_NS);
    judge_core = core_reset;
    judge_bus = bus_reset;
    judge_port = port_reset;
    if (core_reset) begin
      judge_core_domain();
    end
    if (bus_reset) begin
      judge_bus_domain();
    end
    if (port_reset) begin
      judge_port_domain();
    end
    signals_judged = (core_reset ? 2 + 4 * PARTITION_CONTROL_COUNT : 0) + (bus_reset ? 2 : 0) + (port_reset ? 1 : 0);

    #(ASSERT_NS + RESET_NS - FIRST_LOOK_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    ahb.armed = bus_reset;
    tap.armed = port_reset;

    // first accesses after the release, each port from its first cycle
    fork
      if (core_reset) begin
        core_traffic();
      end
      if (bus_reset) begin
        bus_traffic();
      end
      if (port_reset) begin
        port_traffic();
      end
    join

    if (core_reset && bus_reset && port_reset) begin
      check({dut.u_part3.pass_busy, dut.u_part2.pass_busy, dut.u_part1.pass_busy, dut.u_part0.pass_busy} === 4'h0,
            "a partition is still busy after the search passes");
      ahb.read(ADDR_STATUS, status);
      check(status[STATUS_PERIOD] === 1'b0, $sformatf("period still active, STATUS %h", status));
      ahb.expect_read(ADDR_SET_COUNT, 32'd2, "SET_COUNT");
    end

    if (first_miss.size() > 0) begin
      $fatal(1, "XPROP FAIL %s: %0d signals unknown or away from their reset value", case_name, first_miss.size());
    end
    $display("XPROP PASS %s (%s): %0d samples of %0d control signals over %0d clk cycles, %0d metric beats, %0d BIST starts",
             case_name, start_text, samples_taken, signals_judged, cycle, metric_beats, bist_starts);
    $finish;
  end

endmodule
