// release 3.0's clock gates, at the edges where they open and close

localparam int TRIED_GATES = 27;
localparam int TRIED_CORE = 0;
localparam int TRIED_SCHEDULER = 6;
localparam int TRIED_REGFILE = 7;
localparam int TRIED_QUEUE = 8;
localparam int TRIED_BIST = 9;
localparam int TRIED_BRIDGE = 10;

localparam int TRIED_QUEUE_DEPTH = morwell_pkg::QUEUE_DEPTH;

// the core gate and every gate below it, which close at idle
localparam logic [TRIED_GATES-1:0] TRIED_CORE_GATES = 27'h40007FF;

wire [TRIED_GATES-1:0] tried_en;
wire [TRIED_GATES-1:0] tried_gclk;
wire [TRIED_GATES-1:0] tried_clock;
string tried_name[TRIED_GATES];

`define TRIED_GATE(index, path) \
  assign tried_en[index] = dut.path.u_icg.GATE | dut.path.u_icg.SCE; \
  assign tried_gclk[index] = dut.path.u_icg.GCLK; \
  assign tried_clock[index] = dut.path.u_icg.CLK; \
  initial tried_name[index] = `"path`";

`TRIED_GATE(0, u_clock_reset.u_core_gate)
`TRIED_GATE(1, u_clock_reset.g_part_gate[0].u_gate)
`TRIED_GATE(2, u_clock_reset.g_part_gate[1].u_gate)
`TRIED_GATE(3, u_clock_reset.g_part_gate[2].u_gate)
`TRIED_GATE(4, u_clock_reset.g_part_gate[3].u_gate)
`TRIED_GATE(5, u_clock_reset.u_dp_gate)
`TRIED_GATE(6, u_scheduler.u_unit_gate.u_gate)
`TRIED_GATE(7, u_regfile.u_unit_gate.u_gate)
`TRIED_GATE(8, u_report_queue.u_unit_gate.u_gate)
`TRIED_GATE(9, u_bist_ctrl.u_unit_gate.u_gate)
`TRIED_GATE(10, u_ahb_bridge.u_unit_gate.u_gate)
`TRIED_GATE(11, u_ahb_bridge.u_rdata_gate)
`TRIED_GATE(12, u_ahb_bridge.u_addr_gate)
`TRIED_GATE(13, u_ahb_bridge.u_wdata_gate)
`TRIED_GATE(14, u_tap.u_ir_gate)
`TRIED_GATE(15, u_tap.u_dr_gate)
`TRIED_GATE(16, u_tap.u_fail_gate)
`TRIED_GATE(17, u_sample_input.g_slot[0].u_gate)
`TRIED_GATE(18, u_sample_input.g_slot[1].u_gate)
`TRIED_GATE(19, u_sample_input.g_slot[2].u_gate)
`TRIED_GATE(20, u_sample_input.g_slot[3].u_gate)
`TRIED_GATE(21, u_sample_input.g_slot[4].u_gate)
`TRIED_GATE(22, u_sample_input.g_slot[5].u_gate)
`TRIED_GATE(23, u_sample_input.g_slot[6].u_gate)
`TRIED_GATE(24, u_sample_input.g_slot[7].u_gate)
`TRIED_GATE(25, u_sample_input.u_hold_gate)
`TRIED_GATE(26, u_report_queue.u_in_gate)

`undef TRIED_GATE

// edges of every gated clock and of the clock above it
int tried_edges[TRIED_GATES];
int tried_parent_edges[TRIED_GATES];

for (genvar g = 0; g < TRIED_GATES; g++) begin : g_tried
  always @(posedge tried_gclk[g]) tried_edges[g]++;
  always @(posedge tried_clock[g]) tried_parent_edges[g]++;
end

// the unit gates with a tail, as they stood before each clk edge
function automatic logic [1:0] tried_tail(int unit);
  case (unit)
    TRIED_SCHEDULER: return dut.u_scheduler.u_unit_gate.tail;
    TRIED_REGFILE: return dut.u_regfile.u_unit_gate.tail;
    TRIED_QUEUE: return dut.u_report_queue.u_unit_gate.tail;
    TRIED_BIST: return dut.u_bist_ctrl.u_unit_gate.tail;
    default: return dut.u_ahb_bridge.u_unit_gate.tail;
  endcase
endfunction

// Single-cycle pulses of the core: each must fall at the clk edge after the one that raised it.
localparam int TRIED_PULSES = 11;
bit tried_watch = 1'b0;
wire [TRIED_PULSES-1:0] tried_pulse = {dut.rf_start, dut.rf_done, dut.pacc_ack, dut.set_take, dut.pass_start,
                                       dut.period_start, dut.noise_update, dut.noise_reload, dut.cxl_valid,
                                       dut.det_valid, dut.bist_start};
string tried_pulse_name[TRIED_PULSES] = '{"bist_start", "det_valid", "cxl_valid", "noise_reload", "noise_update",
                                          "period_start", "pass_start", "set_take", "pacc_ack", "rf_done", "rf_start"};
logic [TRIED_PULSES-1:0] tried_pulse_before = '0;
int tried_pulse_rises[TRIED_PULSES];
int tried_pulse_stuck[TRIED_PULSES];

always @(negedge clk) begin
  if (tried_watch && dut.core_rst_n === 1'b1) begin
    for (int i = 0; i < TRIED_PULSES; i++) begin
      if (tried_pulse[i] === 1'b1 && tried_pulse_before[i] !== 1'b1) begin
        tried_pulse_rises[i]++;
      end
      if (tried_pulse[i] !== 1'b0 && tried_pulse_before[i] === 1'b1) begin
        tried_pulse_stuck[i]++;
        if (tried_pulse_stuck[i] == 1) begin
          violation($sformatf("%s is %b for a second clk cycle", tried_pulse_name[i], tried_pulse[i]));
        end
      end
    end
  end
  tried_pulse_before <= (dut.core_rst_n === 1'b1) ? tried_pulse : '0;
end

// Events that open a closed unit gate, by the state of that gate before the edge that takes them: index 0
// closed, 1 to 3 open only by the tail with that count left, 4 open by its cause
int tried_meets[TRIED_GATES][5];
logic tried_req_before = 1'b0;
logic tried_start_before = 1'b0;
logic tried_set_before = 1'b0;
logic tried_pacc_before = 1'b0;
logic tried_load_before = 1'b0;
logic tried_accept_before = 1'b0;
logic tried_push_before = 1'b0;
logic [TRIED_GATES-1:0] tried_en_before = '0;

function automatic void tried_meet(int unit, bit cause_before);
  int index;
  if (!tried_en_before[unit]) begin
    index = 0;
  end else if (!cause_before) begin
    index = 4 - int'(tried_tail(unit));
    if (index < 1 || index > 3) begin
      index = 4;
    end
  end else begin
    index = 4;
  end
  tried_meets[unit][index]++;
endfunction

always @(negedge clk) begin
  if (tried_watch && dut.core_rst_n === 1'b1) begin
    if (dut.u_ahb_bridge.req_clk && !tried_req_before) begin
      tried_meet(TRIED_BRIDGE, dut.u_ahb_bridge.cstate != 2'd0 || dut.u_ahb_bridge.ack);
      tried_meet(TRIED_CORE, 1'b0);
    end
    if (dut.rf_start && !tried_start_before) begin
      tried_meet(TRIED_REGFILE, dut.rf_done || dut.u_regfile.rstate != 2'd0);
    end
    if ((dut.set_valid && !tried_set_before) || (dut.pacc_req && !tried_pacc_before)
        || (dut.cfg_load != tried_load_before)) begin
      tried_meet(TRIED_SCHEDULER, dut.u_scheduler.state != 2'd0);
    end
    if (dut.u_bist_ctrl.accept && !tried_accept_before) begin
      tried_meet(TRIED_BIST, 1'b0);
    end
    if (dut.rpt_push && !tried_push_before) begin
      tried_meet(TRIED_QUEUE, dut.rpt_valid || dut.u_report_queue.in_valid || dut.u_report_queue.read_wait);
    end
  end
  tried_req_before <= dut.u_ahb_bridge.req_clk;
  tried_start_before <= dut.rf_start;
  tried_set_before <= dut.set_valid;
  tried_pacc_before <= dut.pacc_req;
  tried_load_before <= dut.cfg_load;
  tried_accept_before <= dut.u_bist_ctrl.accept;
  tried_push_before <= dut.rpt_push;
  tried_en_before <= tried_en;
end

function automatic void tried_meets_summary(string name);
  int units[6] = '{TRIED_CORE, TRIED_SCHEDULER, TRIED_REGFILE, TRIED_QUEUE, TRIED_BIST, TRIED_BRIDGE};
  foreach (units[u]) begin
    $display("REVIEW %s: events at %s: %0d closed, %0d in the tail's last cycle, %0d and %0d in its earlier cycles, %0d open",
             name, tried_name[units[u]], tried_meets[units[u]][0], tried_meets[units[u]][3], tried_meets[units[u]][2],
             tried_meets[units[u]][1], tried_meets[units[u]][4]);
  end
endfunction

// A transfer that waits longer than any period's end (60 us) has hung. The case then ends with its summary, so
// that the hang counts as a violation of outcome rather than the master's own time-out.
localparam int TRIED_HANG_HCLK = 3000;
string tried_case = "";
int tried_waits = 0;

function automatic void tried_hung(string what);
  violation($sformatf("%s: %s", tried_case, what));
  case_summary(tried_case, 0);
  check(1'b0, $sformatf("%s ended by a hang", tried_case));
  $finish;
endfunction

always @(posedge hclk) begin
  if (tried_watch && hresetn && !hreadyout) begin
    tried_waits++;
    if (tried_waits == TRIED_HANG_HCLK) begin
      tried_hung($sformatf("a transfer has waited %0d hclk cycles", TRIED_HANG_HCLK));
    end
  end else begin
    tried_waits = 0;
  end
end

function automatic void tried_begin(string name);
  tried_case = name;
  tried_watch = 1'b1;
  foreach (tried_meets[g, i]) begin
    tried_meets[g][i] = 0;
  end
  foreach (tried_pulse_rises[i]) begin
    tried_pulse_rises[i] = 0;
    tried_pulse_stuck[i] = 0;
  end
  clear_counts();
endfunction

function automatic void tried_pulses_summary(string name);
  string text;
  text = "";
  for (int i = 0; i < TRIED_PULSES; i++) begin
    text = {text, (i == 0) ? "" : ", ", $sformatf("%s %0d", tried_pulse_name[i], tried_pulse_rises[i])};
  end
  $display("REVIEW %s: single-cycle pulses seen: %s", name, text);
endfunction

// waits until the core gate and every gate below it stay closed for 64 clk cycles
task automatic tried_idle(string what, realtime limit = 20000.0);
  realtime deadline;
  int quiet;
  deadline = $realtime + limit;
  quiet = 0;
  while (quiet < 64) begin
    @(negedge clk);
    if ((tried_en & TRIED_CORE_GATES) == '0) begin
      quiet++;
    end else begin
      quiet = 0;
    end
    if ($realtime > deadline) begin
      violation($sformatf("%s: the core's gates are not closed %0.0f ns later: %b", what, limit,
                          tried_en & TRIED_CORE_GATES));
      return;
    end
  end
endtask

// exactly count sets of eight words, with gap clk cycles between sets
int tried_sets_sent = 0;

task automatic tried_send_sets(int count, int gap);
  int words;
  realtime deadline;
  for (int s = 0; s < count; s++) begin
    words = 0;
    deadline = $realtime + 200000.0;
    @(negedge clk);
    samples_on = 1'b1;
    while (words < 8) begin
      @(posedge clk);
      if (smp_valid && smp_ready) begin
        words++;
      end
      if ($realtime > deadline) begin
        tried_hung("a sample set has not been taken in 200 us");
      end
    end
    samples_on = 1'b0;
    tried_sets_sent++;
    repeat (gap) begin
      @(posedge clk);
    end
  end
endtask

task automatic tried_expect(logic [15:0] addr, logic [31:0] mask, logic [31:0] value, string what);
  logic [31:0] data;
  int result;
  int waits;
  ahb.transfer(1'b0, addr, 32'h0, 3'd2, data, result, waits);
  if (result != RESULT_OKAY) begin
    violation($sformatf("%s: read of %h ended %s", what, addr, ahb.result_text(result)));
  end else if ((data & mask) !== value) begin
    violation($sformatf("%s: read of %h gave %h, expected %h under mask %h", what, addr, data, value, mask));
  end
endtask

task automatic tried_write(logic [15:0] addr, logic [31:0] value, string what);
  logic [31:0] data;
  int result;
  int waits;
  ahb.transfer(1'b1, addr, value, 3'd2, data, result, waits);
  if (result != RESULT_OKAY) begin
    violation($sformatf("%s: write of %h to %h ended %s", what, value, addr, ahb.result_text(result)));
  end
endtask

// Transfers, partition accesses, LOAD changes and sample sets with random gaps, so that each meets its unit's
// gate closed, closing or open. Sets are written under LOAD, where the scheduler goes idle after each one.
// Then a LOAD write and a BIST start at idle, with every gate of the core closed.
task automatic run_gate_tails();
  int trials;
  int result;
  logic [31:0] data;
  logic [BIST_STATUS_BITS-1:0] status;
  realtime updated;
  trials = trials_or(120);
  tried_begin("gate_tails");
  tried_idle("gate_tails start");
  tried_write(ADDR_CTRL, 32'h1, "gate_tails LOAD");
  tried_sets_sent = 0;
  fork
    begin
      for (int k = 0; k < trials; k++) begin
        case (k % 5)
          0: judged_transfer(1'b1, ADDR_PLAIN, 32'h300 + k, result, data);
          1: judged_transfer(1'b0, ADDR_PLAIN, 32'h0, result, data);
          2: judged_transfer(1'b0, ADDR_ID, 32'h0, result, data);
          3: tried_write(ADDR_RECIP + 16'(4 * (k % 8)), 32'h1000 + k, "gate_tails RECIP");
          default: tried_expect(ADDR_STATUS, 32'h1, 32'h1, "gate_tails STATUS under LOAD");
        endcase
        #($urandom_range(400) * 1.37);
      end
    end
    begin
      for (int k = 0; k < trials; k++) begin
        tried_send_sets(1 + k % 3, $urandom_range(11));
        #($urandom_range(600) * 0.93);
      end
    end
  join
  tried_idle("gate_tails after traffic");
  tried_expect(ADDR_SET_COUNT, 32'hFFFF_FFFF, 32'(tried_sets_sent), "gate_tails SET_COUNT");

  // LOAD release and set at idle, then LOAD again at idle
  tried_write(ADDR_CTRL, 32'h0, "gate_tails LOAD release");
  tried_expect(ADDR_STATUS, 32'h1, 32'h0, "gate_tails STATUS after the release");
  tried_idle("gate_tails after the LOAD release");
  tried_write(ADDR_CTRL, 32'h1, "gate_tails LOAD at idle");
  tried_expect(ADDR_STATUS, 32'h1, 32'h1, "gate_tails STATUS after LOAD at idle");
  tried_idle("gate_tails after LOAD at idle");
  tried_write(ADDR_CTRL, 32'h0, "gate_tails second release at idle");
  tried_expect(ADDR_STATUS, 32'h1, 32'h0, "gate_tails STATUS after the second release");
  tried_idle("gate_tails before the BIST");

  // BIST at idle
  bist_request(updated, status);
  if (!status[2] && !status[0]) begin
    violation($sformatf("gate_tails: BIST at idle not started, status %h", status));
  end
  wait_bist_idle(status, "gate_tails");
  if (status != 21'h1) begin
    violation($sformatf("gate_tails: BIST at idle ended with status %h", status));
  end
  tried_idle("gate_tails after the BIST");
  tried_watch = 1'b0;
  settle("gate_tails");
  tried_meets_summary("gate_tails");
  tried_pulses_summary("gate_tails");
  if (tried_meets[TRIED_BRIDGE][0] == 0 || tried_meets[TRIED_REGFILE][0] == 0 || tried_meets[TRIED_SCHEDULER][0] == 0
      || tried_meets[TRIED_BIST][0] == 0 || tried_meets[TRIED_CORE][0] == 0) begin
    violation("gate_tails: an event never met its unit's gate closed");
  end
  case_summary("gate_tails", trials);
endtask

// Scan shift at idle: with scan_en high every gate of the top must pass every edge of the clock above it,
// whatever its enable, and once scan_en falls the core's gates must close again. Test mode alone must not
// open them. A tester resets the design after scan, and the design must then work.
task automatic run_gate_scan();
  int trials;
  int start_edges[TRIED_GATES];
  int parent_start[TRIED_GATES];
  int passed;
  int result;
  logic [31:0] data;
  logic [63:0] captured;
  trials = trials_or(6);
  tried_begin("gate_scan");
  for (int k = 0; k < trials; k++) begin
    tried_idle($sformatf("gate_scan trial %0d start", k));
    tap.go_idle();
    #(phase_offset(k, 3.3, CLK_PERIOD));
    test_mode = 1'b1;
    repeat (20) begin
      @(negedge clk);
      if ((tried_en & TRIED_CORE_GATES) != '0) begin
        violation($sformatf("gate_scan trial %0d: test_mode alone opened %b", k, tried_en & TRIED_CORE_GATES));
        break;
      end
    end
    #(phase_offset(k, 1.9, HCLK_PERIOD));
    scan_en = 1'b1;
    #(TCK_PERIOD);
    start_edges = tried_edges;
    parent_start = tried_parent_edges;
    #(40 * TCK_PERIOD + phase_offset(k, 7.1, TCK_PERIOD));
    passed = 0;
    for (int g = 0; g < TRIED_GATES; g++) begin
      int gated;
      int parent;
      gated = tried_edges[g] - start_edges[g];
      parent = tried_parent_edges[g] - parent_start[g];
      if (parent == 0 || gated < parent - 1 || gated > parent) begin
        violation($sformatf("gate_scan trial %0d: %s passed %0d of %0d edges with scan_en high", k, tried_name[g],
                            gated, parent));
      end else begin
        passed++;
      end
    end
    scan_en = 1'b0;
    #(phase_offset(k, 5.3, CLK_PERIOD));
    test_mode = 1'b0;
    tried_idle($sformatf("gate_scan trial %0d after scan_en", k), 5000.0);

    // the tester's resets after scan
    #(phase_offset(k, 2.7, HCLK_PERIOD));
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    #(CORE_TO_TCK_NS);
    do begin
      judged_transfer(1'b0, ADDR_ID, 32'h0, result, data);
    end while (result != RESULT_OKAY);
    judged_transfer(1'b1, ADDR_PLAIN, 32'h500 + k, result, data);
    judged_transfer(1'b0, ADDR_PLAIN, 32'h0, result, data);
    tap.go_idle();
    tap.shift_data(32, 64'h0, captured);
    if (captured[31:0] != IDCODE_VALUE) begin
      violation($sformatf("gate_scan trial %0d: IDCODE after scan gave %h", k, captured[31:0]));
    end
    $display("REVIEW gate_scan trial %0d: %0d of %0d gates passed every edge with scan_en high", k, passed, TRIED_GATES);
  end
  tried_idle("gate_scan end");
  tried_watch = 1'b0;
  settle("gate_scan");
  case_summary("gate_scan", trials);
endtask

// Each reset alone and in every combination, asserted while the core's gates are closed or k clk cycles after
// a transfer or a set, across the tails of the bridge, the register file and the scheduler. While rst_n is low
// the core's unit gates must pass the clock. After the release the core's gates must close again, the
// registers must read their reset values and the TAP must read its IDCODE.
task automatic run_gate_resets();
  int trials;
  int result;
  logic [31:0] data;
  logic [63:0] captured;
  trials = trials_or(56);
  tried_begin("gate_resets");
  for (int k = 0; k < trials; k++) begin
    int which;
    int delay;
    int start_edges[TRIED_GATES];
    int parent_start[TRIED_GATES];
    bit core;
    which = 1 + k % 7;
    delay = (k / 7) % 8;
    core = which[0];
    tried_idle($sformatf("gate_resets trial %0d start", k));
    if (k % 2 == 1) begin
      // in the tails of the bridge and the register file, or of the scheduler after a set under LOAD
      if ((k / 2) % 2 == 0) begin
        judged_transfer(1'b1, ADDR_PLAIN, 32'h700 + k, result, data);
      end else begin
        tried_write(ADDR_CTRL, 32'h1, "gate_resets LOAD");
        tried_send_sets(1, 0);
      end
      @(posedge clk);
      repeat (delay) begin
        @(posedge clk);
      end
      #(phase_offset(k, 1.13, CLK_PERIOD));
    end
    tap.go_idle();
    start_edges = tried_edges;
    parent_start = tried_parent_edges;
    if (which[0]) rst_n = 1'b0;
    if (which[1]) hresetn = 1'b0;
    if (which[2]) trst_n = 1'b0;
    #(RESET_MIN_NS);
    if (core) begin
      for (int g = TRIED_SCHEDULER; g <= TRIED_BRIDGE; g++) begin
        if (tried_edges[g] - start_edges[g] < tried_parent_edges[g] - parent_start[g] - 1) begin
          violation($sformatf("gate_resets trial %0d: %s passed %0d of %0d edges in rst_n", k, tried_name[g],
                              tried_edges[g] - start_edges[g], tried_parent_edges[g] - parent_start[g]));
        end
      end
    end
    rst_n = 1'b1;
    #(phase_offset(k, 3.7, 30.0));
    hresetn = 1'b1;
    #(phase_offset(k, 5.1, 30.0));
    trst_n = 1'b1;
    #(CORE_TO_TCK_NS);
    tried_idle($sformatf("gate_resets trial %0d after the release", k));
    do begin
      judged_transfer(1'b0, ADDR_ID, 32'h0, result, data);
    end while (result != RESULT_OKAY);
    if (core) begin
      tried_expect(ADDR_CTRL, 32'h1, 32'h0, $sformatf("gate_resets trial %0d CTRL", k));
      tried_expect(ADDR_SET_COUNT, 32'hFFFF_FFFF, 32'h0, $sformatf("gate_resets trial %0d SET_COUNT", k));
      tried_expect(ADDR_STATUS, 32'hF, 32'hA, $sformatf("gate_resets trial %0d STATUS", k));
    end else begin
      tried_write(ADDR_CTRL, 32'h0, "gate_resets LOAD release");
    end
    judged_transfer(1'b0, ADDR_PLAIN, 32'h0, result, data);
    tap.go_idle();
    tap.shift_data(32, 64'h0, captured);
    if (captured[31:0] != IDCODE_VALUE) begin
      violation($sformatf("gate_resets trial %0d: IDCODE gave %h", k, captured[31:0]));
    end
  end

  // a transfer and a set in each clk cycle around the end of the BIST's closing reset
  for (int k = 0; k < 8; k++) begin
    realtime updated;
    logic [BIST_STATUS_BITS-1:0] status;
    tried_idle($sformatf("gate_resets BIST %0d start", k));
    bist_request(updated, status);
    @(posedge dut.core_soft_reset);
    @(negedge dut.core_soft_reset);
    repeat (k) begin
      @(posedge clk);
    end
    fork
      judged_transfer(1'b0, ADDR_PLAIN, 32'h0, result, data);
      tried_send_sets(1, 0);
    join
    wait_bist_idle(status, "gate_resets");
    if (status != 21'h1) begin
      violation($sformatf("gate_resets BIST %0d: status %h", k, status));
    end
    tried_idle($sformatf("gate_resets BIST %0d end", k));
    tried_expect(ADDR_SET_COUNT, 32'hFFFF_FFFF, 32'h1, $sformatf("gate_resets BIST %0d SET_COUNT", k));
  end
  tried_watch = 1'b0;
  settle("gate_resets");
  tried_pulses_summary("gate_resets");
  case_summary("gate_resets", trials);
endtask

// A report held at the port: detections on every pass with rpt_ready low until the queue overflows, the held
// report and its data unchanged all the while, DROP_COUNT exactly the pushes beyond the 256 that fit, then
// every held report taken, in order, with rpt_ready released at moving phases, and the core's gates closed
// again once the queue is empty.
int tried_pushes = 0;
int tried_taken = 0;
logic [63:0] tried_pushed[$];
logic [63:0] tried_held = '0;
bit tried_held_valid = 1'b0;
int tried_held_changes = 0;

always @(posedge clk) begin
  if (tried_watch && dut.core_rst_n === 1'b1) begin
    if (dut.rpt_push) begin
      tried_pushes++;
    end
    if (dut.u_report_queue.write) begin
      tried_pushed.push_back(dut.u_report_queue.in_data);
    end
    if (rpt_valid && rpt_ready) begin
      tried_taken++;
      if (tried_pushed.size() == 0) begin
        violation($sformatf("queue_held: report %h taken that was never written", rpt_data));
      end else begin
        logic [63:0] expected;
        expected = tried_pushed.pop_front();
        if (rpt_data !== expected) begin
          violation($sformatf("queue_held: report %h taken, %h was written first", rpt_data, expected));
        end
      end
    end
    if (rpt_valid && !rpt_ready) begin
      if (tried_held_valid && rpt_data !== tried_held) begin
        tried_held_changes++;
        if (tried_held_changes == 1) begin
          violation($sformatf("queue_held: held report changed from %h to %h", tried_held, rpt_data));
        end
      end
      tried_held = rpt_data;
      tried_held_valid = 1'b1;
    end else begin
      tried_held_valid = 1'b0;
    end
  end
end

// waits until no period runs and no report is on its way to the queue for 200 clk cycles
task automatic tried_quiet_passes();
  int quiet;
  quiet = 0;
  while (quiet < 200) begin
    @(negedge clk);
    if (dut.u_scheduler.state == 2'd0 && !dut.set_valid && !dut.thr_busy && !dut.interp_busy && dut.ctx_idle
        && !dut.rpt_push && dut.part_pass_busy == '0 && !dut.u_report_queue.in_valid) begin
      quiet++;
    end else begin
      quiet = 0;
    end
  end
endtask

// one rpt_ready pulse over one clk edge, after gap clk edges
task automatic tried_take_one(int gap);
  repeat (gap) begin
    @(posedge clk);
  end
  @(negedge clk);
  rpt_ready = 1'b1;
  @(posedge clk);
  #0.1;
  rpt_ready = 1'b0;
endtask

task automatic run_queue_held();
  int trials;
  int pushes_at_stop;
  int held_core;
  int held_clk;
  int first_taken;
  logic [31:0] drops;
  int result;
  logic [31:0] data;
  trials = trials_or(1);
  tried_begin("queue_held");
  tried_pushes = 0;
  tried_taken = 0;
  tried_pushed.delete();
  tried_idle("queue_held start");

  // replica, energies and a low threshold, and the hold-off spent under LOAD
  tried_write(ADDR_CTRL, 32'h1, "queue_held LOAD");
  for (int t = 0; t < 1024; t++) begin
    tried_write(ADDR_REPLICA_ALL + 16'(4 * t), $urandom, "queue_held replica");
  end
  for (int s = 0; s < 8; s++) begin
    tried_write(ADDR_RECIP + 16'(4 * s), 32'h0400 + 32'(s), "queue_held RECIP");
  end
  tried_write(ADDR_THRESH_MULT, 32'h1, "queue_held THRESH_MULT");
  plain_allowed = '{32'h1};
  long_allowed = '{32'h0402};
  tried_send_sets(520, 0);
  tried_write(ADDR_CTRL, 32'h0, "queue_held LOAD release");
  tried_expect(ADDR_STATUS, 32'h3, 32'h0, "queue_held STATUS after the hold-off");

  // reports into a port that takes none, from an empty queue
  tried_idle("queue_held before the reports");
  tried_expect(ADDR_STATUS, 32'h8, 32'h8, "queue_held STATUS queue empty at the start");
  rpt_ready = 1'b0;
  tried_pushes = 0;
  tried_taken = 0;
  tried_pushed.delete();
  while (tried_pushes < 300) begin
    tried_send_sets(1, 0);
  end
  samples_on = 1'b0;
  tried_quiet_passes();
  pushes_at_stop = tried_pushes;
  if (!rpt_valid) begin
    violation("queue_held: no report offered");
  end

  // the report waits while the rest of the core is idle
  held_core = tried_edges[TRIED_CORE];
  held_clk = tried_parent_edges[TRIED_CORE];
  #(100000.0);
  held_core = tried_edges[TRIED_CORE] - held_core;
  held_clk = tried_parent_edges[TRIED_CORE] - held_clk;
  $display("REVIEW queue_held: with a report held at the port the core gate passed %0d of %0d clk edges in 100 us",
           held_core, held_clk);
  ahb.read(ADDR_DROP_COUNT, drops);
  if (drops != 32'(pushes_at_stop - TRIED_QUEUE_DEPTH)) begin
    violation($sformatf("queue_held: DROP_COUNT %0d after %0d reports into a queue of %0d", drops, pushes_at_stop,
                        TRIED_QUEUE_DEPTH));
  end

  // taken one at a time at moving phases, then all at once
  for (int k = 0; k < 40; k++) begin
    @(negedge clk);
    #(phase_offset(k, 0.61, CLK_PERIOD / 2.0 - 0.2));
    rpt_ready = 1'b1;
    @(posedge clk);
    #0.1;
    rpt_ready = 1'b0;
    repeat ($urandom_range(12)) begin
      @(posedge clk);
    end
  end
  @(negedge clk);
  rpt_ready = 1'b1;
  tried_idle("queue_held after the drain", 50000.0);
  if (tried_taken != TRIED_QUEUE_DEPTH) begin
    violation($sformatf("queue_held: %0d reports taken of the %0d that fit", tried_taken, TRIED_QUEUE_DEPTH));
  end

  // the last report of a queue held while the rest of the core goes idle, then taken by one rpt_ready pulse
  first_taken = tried_taken;
  rpt_ready = 1'b0;
  tried_pushes = 0;
  tried_taken = 0;
  tried_send_sets(1, 0);
  tried_quiet_passes();
  while (tried_taken < tried_pushes - 1) begin
    tried_take_one(8);
  end
  #(10000.0);
  if (!rpt_valid) begin
    violation("queue_held: the last report is not offered");
  end
  tried_take_one(0);
  repeat (8) begin
    @(negedge clk);
  end
  if (rpt_valid || tried_taken != tried_pushes) begin
    violation($sformatf("queue_held: the last report held for 10 us was taken %0d times of %0d, rpt_valid %b after it",
                        tried_taken, tried_pushes, rpt_valid));
  end
  @(negedge clk);
  rpt_ready = 1'b1;
  tried_idle("queue_held after the last report", 50000.0);
  tried_expect(ADDR_STATUS, 32'h8, 32'h8, "queue_held STATUS queue empty");
  tried_watch = 1'b0;
  $display("REVIEW queue_held: %0d reports pushed, %0d dropped, %0d taken, %0d changes of a held report, then %0d reports taken of %0d with the last held",
           pushes_at_stop, drops, first_taken, tried_held_changes, tried_taken, tried_pushes);
  tried_meets_summary("queue_held");
  tried_pulses_summary("queue_held");
  settle("queue_held");
  case_summary("queue_held", trials);
endtask

// A power-up state that no reset has cleared: the BIST start pulse high while the BIST controller is idle and
// its gate closed. Release 2.0 drops it at the next clk edge. It must fall within the tail of four edges.
task automatic run_pulse_power_up();
  int trials;
  int high_edges;
  trials = trials_or(4);
  tried_begin("pulse_power_up");
  for (int k = 0; k < trials; k++) begin
    tried_idle($sformatf("pulse_power_up trial %0d start", k));
    @(negedge clk);
    #(phase_offset(k, 0.9, 2.0));
    force dut.u_bist_ctrl.bist_start = 1'b1;
    #0.01;
    release dut.u_bist_ctrl.bist_start;
    high_edges = 0;
    repeat (4000) begin
      @(posedge clk);
      #0.01;
      if (dut.bist_start !== 1'b1) begin
        break;
      end
      high_edges++;
    end
    $display("REVIEW pulse_power_up trial %0d: bist_start held high for %0d clk edges after it was set at idle", k,
             high_edges);
    if (high_edges > 4) begin
      violation($sformatf("pulse_power_up trial %0d: bist_start still high %0d clk edges after it was set at idle", k,
                          high_edges));
    end
    // clear whatever the stray start left
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    #(CORE_TO_TCK_NS);
  end
  tried_watch = 1'b0;
  settle("pulse_power_up");
  case_summary("pulse_power_up", trials);
endtask

