// idle: no gate enabled and no gated clock rising for IDLE_QUIET_NS
localparam realtime IDLE_QUIET_NS = 1200.0;
localparam realtime IDLE_LIMIT_NS = 100000.0;
localparam realtime IDLE_LIMIT_MISSED_NS = 10000.0;
localparam int GATES = 27;

// gate numbers that the port's own decode enables
localparam int GATE_ADDR = 12;
localparam int GATE_SLOT = 17;

// enable and gated clock of every gate, at the kit cell
wire [GATES-1:0] gate_open;
int gate_edges[GATES];
string gate_name[GATES];

`define REVIEW_GATE(index, path) \
  assign gate_open[index] = dut.path.u_icg.GATE | dut.path.u_icg.SCE; \
  always @(posedge dut.path.u_icg.GCLK) gate_edges[index]++; \
  initial gate_name[index] = `"path`";

`REVIEW_GATE(0, u_clock_reset.u_core_gate)
`REVIEW_GATE(1, u_clock_reset.g_part_gate[0].u_gate)
`REVIEW_GATE(2, u_clock_reset.g_part_gate[1].u_gate)
`REVIEW_GATE(3, u_clock_reset.g_part_gate[2].u_gate)
`REVIEW_GATE(4, u_clock_reset.g_part_gate[3].u_gate)
`REVIEW_GATE(5, u_clock_reset.u_dp_gate)
`REVIEW_GATE(6, u_scheduler.u_unit_gate.u_gate)
`REVIEW_GATE(7, u_regfile.u_unit_gate.u_gate)
`REVIEW_GATE(8, u_report_queue.u_unit_gate.u_gate)
`REVIEW_GATE(9, u_bist_ctrl.u_unit_gate.u_gate)
`REVIEW_GATE(10, u_ahb_bridge.u_unit_gate.u_gate)
`REVIEW_GATE(11, u_ahb_bridge.u_rdata_gate)
`REVIEW_GATE(12, u_ahb_bridge.u_addr_gate)
`REVIEW_GATE(13, u_ahb_bridge.u_wdata_gate)
`REVIEW_GATE(14, u_tap.u_ir_gate)
`REVIEW_GATE(15, u_tap.u_dr_gate)
`REVIEW_GATE(16, u_tap.u_fail_gate)
`REVIEW_GATE(17, u_sample_input.g_slot[0].u_gate)
`REVIEW_GATE(18, u_sample_input.g_slot[1].u_gate)
`REVIEW_GATE(19, u_sample_input.g_slot[2].u_gate)
`REVIEW_GATE(20, u_sample_input.g_slot[3].u_gate)
`REVIEW_GATE(21, u_sample_input.g_slot[4].u_gate)
`REVIEW_GATE(22, u_sample_input.g_slot[5].u_gate)
`REVIEW_GATE(23, u_sample_input.g_slot[6].u_gate)
`REVIEW_GATE(24, u_sample_input.g_slot[7].u_gate)
`REVIEW_GATE(25, u_sample_input.u_hold_gate)
`REVIEW_GATE(26, u_report_queue.u_in_gate)

`undef REVIEW_GATE

localparam logic [GATES-1:0] GATES_NONE = '0;
localparam logic [GATES-1:0] GATES_SLOTS = {{(GATES - GATE_SLOT - 8){1'b0}}, 8'hFF, {GATE_SLOT{1'b0}}};
localparam logic [GATES-1:0] GATES_ADDR = GATES'(1) << GATE_ADDR;

int idle_checks = 0;

function automatic logic [GATES-1:0] gates_busy(logic [GATES-1:0] allowed);
  logic [GATES-1:0] busy;
  busy = '0;
  for (int i = 0; i < GATES; i++) begin
    if (gate_open[i] !== 1'b0 && !allowed[i]) begin
      busy[i] = 1'b1;
    end
  end
  return busy;
endfunction

function automatic string gate_list(logic [GATES-1:0] gates);
  string text;
  text = "";
  for (int i = 0; i < GATES; i++) begin
    if (gates[i]) begin
      text = {text, (text == "") ? "" : ", ", gate_name[i]};
    end
  end
  return text;
endfunction

// every gate outside allowed must be closed now
function automatic void closed_at(string what, logic [GATES-1:0] allowed);
  logic [GATES-1:0] busy;
  busy = gates_busy(allowed);
  if (busy != '0) begin
    violation($sformatf("%s: gates enabled: %s", what, gate_list(busy)));
  end
endfunction

// Waits until no gate is enabled, at every clk falling edge, and no gated clock rises for IDLE_QUIET_NS.
// Once a case has missed idle, later waits are cut short and watch no event.
bit idle_reached = 1'b0;
bit idle_missed = 1'b0;

task automatic reach_idle(string what);
  realtime limit;
  realtime deadline;
  realtime quiet_end;
  int edges_before[GATES];
  logic [GATES-1:0] moved;
  limit = idle_missed ? IDLE_LIMIT_MISSED_NS : IDLE_LIMIT_NS;
  deadline = $realtime + limit;
  idle_reached = 1'b0;
  forever begin
    while (gates_busy(GATES_NONE) != '0) begin
      if ($realtime > deadline) begin
        violation($sformatf("%s: not idle after %0.0f ns, gates still enabled: %s", what, limit,
                            gate_list(gates_busy(GATES_NONE))));
        idle_missed = 1'b1;
        return;
      end
      @(negedge clk);
    end
    edges_before = gate_edges;
    quiet_end = $realtime + IDLE_QUIET_NS;
    moved = '0;
    while ($realtime < quiet_end && moved == '0) begin
      @(negedge clk);
      moved = gates_busy(GATES_NONE);
    end
    for (int i = 0; i < GATES; i++) begin
      if (gate_edges[i] != edges_before[i]) begin
        moved[i] = 1'b1;
      end
    end
    if (moved == '0) begin
      idle_reached = 1'b1;
      idle_checks++;
      if ($test$plusargs("verbose")) begin
        $display("REVIEW %0.1f %s: idle, %0d core gate edges and %0d address gate edges so far", $realtime, what,
                 gate_edges[0], gate_edges[GATE_ADDR]);
      end
      return;
    end
    if ($realtime > deadline) begin
      violation($sformatf("%s: not idle after %0.0f ns, gates moving: %s", what, limit, gate_list(moved)));
      idle_missed = 1'b1;
      return;
    end
  end
endtask

// gates at the edge that takes a watched port event
bit watch_address = 1'b0;
bit watch_sample = 1'b0;
bit watch_tck = 1'b0;
string watch_what = "";

always @(posedge hclk) begin
  if (watch_address && hresetn && hsel && htrans[1] && hready) begin
    watch_address = 1'b0;
    closed_at({watch_what, ", at its address phase"}, GATES_ADDR);
  end
end

// the first tck edge at which the TAP controller moves
always @(posedge tck) begin
  if (watch_tck && trst_n && dut.u_tap.next_state != dut.u_tap.state) begin
    watch_tck = 1'b0;
    closed_at({watch_what, ", at its first tck edge"}, GATES_NONE);
  end
end

// sample words taken at the port, and sets taken by the scheduler
logic [31:0] words_taken[$];
int takes = 0;
int pass_starts = 0;
logic [191:0] take_samples;

always @(posedge clk) begin
  if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
    words_taken.push_back(smp_data);
    if (watch_sample) begin
      watch_sample = 1'b0;
      closed_at({watch_what, ", at the edge that takes it"}, GATES_SLOTS);
    end
  end
  if (dut.set_take === 1'b1) begin
    takes++;
    take_samples = dut.set_samples;
  end
  if (dut.pass_start === 1'b1) begin
    pass_starts++;
  end
end

// one AHB transfer, at idle if asked. Every NONSEQ transfer goes through the handshake, so hreadyout is low
// in the first cycle of its data phase.
task automatic bus_transfer(bit write, logic [15:0] addr, logic [31:0] wdata, bit at_idle, string what,
                            output int result, output logic [31:0] rdata);
  int waits;
  if (at_idle) begin
    reach_idle({what, ", before it"});
    watch_what = what;
    watch_address = idle_reached;
  end
  ahb.transfer(write, addr, wdata, 3'd2, rdata, result, waits);
  watch_address = 1'b0;
  if (result != RESULT_NONE && result != RESULT_ABORTED && waits == 0) begin
    violation($sformatf("%s: hreadyout was high in the first cycle of the data phase", what));
  end
endtask

task automatic expect_read(logic [15:0] addr, logic [31:0] value, bit at_idle, string what);
  int result;
  logic [31:0] data;
  bus_transfer(1'b0, addr, 32'h0, at_idle, what, result, data);
  if (result != RESULT_OKAY || data !== value) begin
    violation($sformatf("%s: read of %h ended %s %h, expected OKAY %h", what, addr, ahb.result_text(result), data,
                        value));
  end
endtask

task automatic expect_write(logic [15:0] addr, logic [31:0] value, bit at_idle, string what);
  int result;
  logic [31:0] data;
  bus_transfer(1'b1, addr, value, at_idle, what, result, data);
  if (result != RESULT_OKAY) begin
    violation($sformatf("%s: write of %h to %h ended %s", what, value, addr, ahb.result_text(result)));
  end
endtask

// A transfer at idle whose data phase carries an IDLE transfer to another address, as a write, so that a
// register that took the address phase one edge late would take the wrong one.
task automatic bus_pipelined(bit write, logic [15:0] addr, logic [31:0] wdata, logic [15:0] other, string what,
                             output int result, output logic [31:0] rdata);
  ahb_op_t ops[$];
  reach_idle({what, ", before it"});
  watch_what = what;
  watch_address = idle_reached;
  ops.push_back('{write, addr, wdata, 3'd2, HTRANS_NONSEQ, 32'h0, RESULT_NONE, 0});
  ops.push_back('{1'b1, other, 32'h0, 3'd2, HTRANS_IDLE, 32'h0, RESULT_NONE, 0});
  ahb.run(ops);
  watch_address = 1'b0;
  result = ops[0].result;
  rdata = ops[0].rdata;
  if (result != RESULT_NONE && result != RESULT_ABORTED && ops[0].waits == 0) begin
    violation($sformatf("%s: hreadyout was high in the first cycle of the data phase", what));
  end
  if (ops[1].result != RESULT_OKAY) begin
    violation($sformatf("%s: the IDLE transfer in its data phase ended %s", what, ahb.result_text(ops[1].result)));
  end
endtask

// Offers count sample words in consecutive cycles from the tb's sample source and waits until all are
// taken, within 64 cycles.
task automatic send_words(int count, bit at_idle, string what);
  int target;
  int cycles;
  if (at_idle) begin
    reach_idle({what, ", before it"});
    watch_what = what;
    watch_sample = idle_reached;
  end
  target = words_taken.size() + count;
  @(posedge clk);
  #0.01;
  samples_on = 1'b1;
  cycles = 0;
  while (words_taken.size() < target && cycles < 64) begin
    @(posedge clk);
    #0.01;
    cycles++;
  end
  samples_on = 1'b0;
  watch_sample = 1'b0;
  if (words_taken.size() != target) begin
    violation($sformatf("%s: %0d of %0d words taken in %0d cycles", what, count - (target - words_taken.size()), count,
                        cycles));
  end
endtask

// the set of the last eight words taken, by hydrophone
function automatic logic [191:0] last_set();
  logic [191:0] samples;
  samples = 'x;
  for (int i = words_taken.size() - 8; i < words_taken.size(); i++) begin
    if (i >= 0) begin
      samples[24 * words_taken[i][26:24] +: 24] = words_taken[i][23:0];
    end
  end
  return samples;
endfunction

// A set completed by the last word must be taken within 16 cycles with the words' samples, its search pass
// must start (none under LOAD), and the period must end in idle with SET_COUNT at sets.
task automatic expect_period(int takes_before, int passes_before, bit search, int sets, string what);
  logic [191:0] expected;
  expected = last_set();
  repeat (16) begin
    if (takes == takes_before) begin
      @(posedge clk);
      #0.01;
    end
  end
  if (takes != takes_before + 1) begin
    violation($sformatf("%s: the set was not taken within 16 cycles (%0d takes)", what, takes - takes_before));
    return;
  end
  if (take_samples !== expected) begin
    violation($sformatf("%s: the set taken holds %h, the words gave %h", what, take_samples, expected));
  end
  repeat (8) begin
    @(posedge clk);
  end
  #0.01;
  if (pass_starts != passes_before + (search ? 1 : 0)) begin
    violation($sformatf("%s: %0d search passes started after the set, expected %0d", what, pass_starts - passes_before,
                        search ? 1 : 0));
  end
  if (search) begin
    int result;
    logic [31:0] data;
    bus_transfer(1'b0, ADDR_STATUS, 32'h0, 1'b0, {what, ", STATUS in the pass"}, result, data);
    if (result != RESULT_OKAY || data[STATUS_PERIOD] !== 1'b1) begin
      violation($sformatf("%s: STATUS read in the search pass ended %s %h, with no period active", what,
                          ahb.result_text(result), data));
    end
  end
  expect_read(ADDR_SET_COUNT, 32'(sets), 1'b1, {what, ", SET_COUNT after the period"});
endtask

task automatic end_idle_case(string name, int trials);
  reach_idle({name, ": at the end"});
  $display("REVIEW %s: idle reached %0d times, each with every gate closed and every gated clock still for %0.0f ns",
           name, idle_checks, IDLE_QUIET_NS);
  case_summary(name, trials);
endtask

// IDCODE and BIST status through the TAP, which must be in Run-Test/Idle
task automatic tap_instruction(logic [3:0] instruction, string what);
  logic [63:0] captured;
  tap.shift(1'b1, 4, 64'(instruction), captured);
  if (captured[3:0] !== IR_CAPTURE) begin
    violation($sformatf("%s: the instruction register captured %b", what, captured[3:0]));
  end
endtask

task automatic tap_idcode(string what);
  logic [63:0] captured;
  tap.shift(1'b0, 32, 64'h5A5A_C3C3, captured);
  if (captured[31:0] !== IDCODE_VALUE) begin
    violation($sformatf("%s: IDCODE shifted out %h", what, captured[31:0]));
  end
endtask

task automatic tap_status(output logic [BIST_STATUS_BITS-1:0] status);
  logic [63:0] captured;
  tap_instruction(IR_BIST_STATUS, "BIST status");
  tap.shift(1'b0, BIST_STATUS_BITS, 64'h0, captured);
  status = captured[BIST_STATUS_BITS-1:0];
endtask

// AHB transfers arriving at idle (the Morwell-DET Design Review, case R17)
task automatic run_idle_bus();
  int result;
  logic [31:0] data;
  clear_counts();
  reach_idle("idle_bus: after power-up");

  bus_pipelined(1'b0, ADDR_ID, 32'h0, ADDR_NOISE_FLOOR, "idle_bus: ID read", result, data);
  if (result != RESULT_OKAY || data !== id_value()) begin
    violation($sformatf("idle_bus: ID read at idle ended %s %h, expected OKAY %h", ahb.result_text(result), data,
                        id_value()));
  end

  bus_pipelined(1'b1, ADDR_CTX_TIME_WIN, 32'h0000_3A5C, ADDR_NOISE_FLOOR, "idle_bus: write", result, data);
  if (result != RESULT_OKAY) begin
    violation($sformatf("idle_bus: write at idle ended %s", ahb.result_text(result)));
  end

  bus_pipelined(1'b0, ADDR_CTX_TIME_WIN, 32'h0, ADDR_NOISE_FLOOR, "idle_bus: read back", result, data);
  if (result != RESULT_OKAY || data !== 32'h0000_3A5C) begin
    violation($sformatf("idle_bus: read back at idle ended %s %h, expected OKAY 00003a5c", ahb.result_text(result),
                        data));
  end

  // the same without a second transfer in the data phase, an ERROR, and the decoy left as it was
  expect_read(ADDR_ID, id_value(), 1'b1, "idle_bus: plain ID read");
  expect_write(ADDR_CTX_SCALE_WIN, 32'h0000_0ABC, 1'b1, "idle_bus: plain write");
  expect_read(ADDR_CTX_SCALE_WIN, 32'h0000_0ABC, 1'b1, "idle_bus: plain read back");
  bus_transfer(1'b0, 16'h0038, 32'h0, 1'b1, "idle_bus: unmapped read", result, data);
  if (result != RESULT_ERROR) begin
    violation($sformatf("idle_bus: read of unmapped 0038 at idle ended %s", ahb.result_text(result)));
  end
  expect_read(ADDR_NOISE_FLOOR, 32'h0000_0100, 1'b1, "idle_bus: NOISE_FLOOR, the address in the data phases");
  end_idle_case("idle_bus", 9);
endtask

// a sample word, a set word by word and a set back to back, each arriving at idle (case R17)
task automatic run_idle_samples();
  int takes_before;
  int passes_before;
  clear_counts();
  reach_idle("idle_samples: after power-up");

  takes_before = takes;
  passes_before = pass_starts;
  for (int h = 0; h < 8; h++) begin
    send_words(1, 1'b1, $sformatf("idle_samples: word %0d of a set sent word by word", h));
    #0.5;
    if (dut.u_sample_input.asm_mask !== ((h == 7) ? 8'hFF : 8'((1 << (h + 1)) - 1))
        && !(h == 7 && dut.u_sample_input.hold_valid === 1'b1)) begin
      violation($sformatf("idle_samples: after word %0d the assembly mask is %b", h, dut.u_sample_input.asm_mask));
    end
  end
  expect_period(takes_before, passes_before, 1'b1, 1, "idle_samples: set sent word by word");

  takes_before = takes;
  passes_before = pass_starts;
  send_words(8, 1'b1, "idle_samples: set sent back to back");
  expect_period(takes_before, passes_before, 1'b1, 2, "idle_samples: set sent back to back");

  expect_read(ADDR_STATUS, 32'h0000_000A, 1'b1, "idle_samples: STATUS at the end");
  end_idle_case("idle_samples", 2);
endtask

// TAP scans arriving at idle (case R17)
task automatic run_idle_tap();
  logic [63:0] captured;
  logic [BIST_STATUS_BITS-1:0] status;
  int core_edges;
  clear_counts();
  reach_idle("idle_tap: after power-up");
  core_edges = gate_edges[0];

  // IDCODE is selected from Test-Logic-Reset
  watch_what = "idle_tap: first scan";
  watch_tck = idle_reached;
  tap.go_idle();
  watch_tck = 1'b0;
  tap_idcode("idle_tap: IDCODE after Test-Logic-Reset");

  reach_idle("idle_tap: before the IDCODE instruction");
  watch_what = "idle_tap: IDCODE instruction";
  watch_tck = idle_reached;
  tap_instruction(IR_IDCODE, "idle_tap: IDCODE instruction");
  watch_tck = 1'b0;
  tap_idcode("idle_tap: IDCODE instruction");

  reach_idle("idle_tap: before the status read");
  watch_what = "idle_tap: status read";
  watch_tck = idle_reached;
  tap_status(status);
  watch_tck = 1'b0;
  if (status !== '0) begin
    violation($sformatf("idle_tap: BIST status %h after power-up, expected 0", status));
  end

  reach_idle("idle_tap: before BYPASS");
  tap_instruction(IR_BYPASS, "idle_tap: BYPASS");
  tap.shift(1'b0, 8, 64'hB5, captured);
  if (captured[7:0] !== 8'h6A) begin
    violation($sformatf("idle_tap: BYPASS shifted out %h for b5, expected 6a", captured[7:0]));
  end

  reach_idle("idle_tap: before Test-Logic-Reset");
  tap.reset_by_tms();
  $display("REVIEW idle_tap: the core gate passed %0d clk edges during the scans", gate_edges[0] - core_edges);
  end_idle_case("idle_tap", 4);
endtask

// each reset asserted at idle, and an access in the first cycle after it (case R17)
task automatic run_idle_resets();
  int result;
  logic [31:0] data;
  int edges_before[GATES];
  int tries;
  logic [BIST_STATUS_BITS-1:0] status;
  clear_counts();
  reach_idle("idle_resets: after power-up");

  // rst_n
  judged_transfer(1'b1, ADDR_PLAIN, 32'h5A5, result, data);
  reach_idle("idle_resets: before rst_n");
  edges_before = gate_edges;
  rst_n = 1'b0;
  #(4 * HCLK_PERIOD);
  if (smp_ready !== 1'b0 || rpt_valid !== 1'b0) begin
    violation($sformatf("idle_resets: smp_ready %b rpt_valid %b in the core reset", smp_ready, rpt_valid));
  end
  judged_transfer(1'b0, ADDR_ID, 32'h0, result, data);
  if (result != RESULT_ERROR) begin
    violation($sformatf("idle_resets: ID read in the core reset ended %s", ahb.result_text(result)));
  end
  if ($realtime - rst_fall < RESET_MIN_NS) begin
    #(RESET_MIN_NS - ($realtime - rst_fall));
  end
  @(posedge hclk);
  #0.5;
  for (int i = 0; i <= 10; i++) begin
    if ((i == 0 || (i >= 6 && i <= 10)) && gate_edges[i] == edges_before[i]) begin
      violation($sformatf("idle_resets: %s passed no edge while the core reset was held", gate_name[i]));
    end
  end
  rst_n = 1'b1;
  judged_transfer(1'b0, ADDR_ID, 32'h0, result, data);
  tries = 1;
  while (result != RESULT_OKAY && tries < 20) begin
    judged_transfer(1'b0, ADDR_ID, 32'h0, result, data);
    tries++;
  end
  if (result != RESULT_OKAY) begin
    violation("idle_resets: no ID read ended OKAY after rst_n");
  end
  if (smp_ready !== 1'b1) begin
    violation("idle_resets: smp_ready is low after the core left reset");
  end

  // judged against THRESH_MULT's reset value
  judged_transfer(1'b0, ADDR_PLAIN, 32'h0, result, data);
  reach_idle("idle_resets: after rst_n");

  // hresetn
  judged_transfer(1'b1, ADDR_PLAIN, 32'h3C3, result, data);
  reach_idle("idle_resets: before hresetn");
  hresetn = 1'b0;
  ahb.present(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_ID, 32'h0, 1'b0, 3);
  @(posedge hclk);
  #0.5;
  if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0) begin
    violation($sformatf("idle_resets: hreadyout %b hresp %b hrdata %h in hresetn", hreadyout, hresp, hrdata));
  end
  if ($realtime - hresetn_fall < RESET_MIN_NS) begin
    #(RESET_MIN_NS - ($realtime - hresetn_fall));
  end
  @(posedge hclk);
  #0.5;
  hresetn = 1'b1;
  judged_transfer(1'b0, ADDR_ID, 32'h0, result, data);
  tries = 1;
  while (result != RESULT_OKAY && tries < 20) begin
    judged_transfer(1'b0, ADDR_ID, 32'h0, result, data);
    tries++;
  end
  if (result != RESULT_OKAY) begin
    violation("idle_resets: no ID read ended OKAY after hresetn");
  end
  judged_transfer(1'b0, ADDR_PLAIN, 32'h0, result, data);
  if (result != RESULT_OKAY || data !== 32'h3C3) begin
    violation($sformatf("idle_resets: THRESH_MULT after hresetn ended %s %h, expected OKAY 000003c3",
                        ahb.result_text(result), data));
  end
  reach_idle("idle_resets: after hresetn");

  // trst_n, with BIST_STATUS selected before it
  tap.go_idle();
  tap_instruction(IR_BIST_STATUS, "idle_resets: BIST_STATUS before trst_n");
  reach_idle("idle_resets: before trst_n");
  trst_n = 1'b0;
  #(RESET_MIN_NS);
  @(posedge tck);
  #0.5;
  if (tdo !== 1'b0) begin
    violation($sformatf("idle_resets: tdo %b in trst_n", tdo));
  end
  trst_n = 1'b1;
  fork
    begin
      tap.go_idle();
      tap_idcode("idle_resets: IDCODE in the first tck cycle after trst_n");
    end
    begin
      judged_transfer(1'b0, ADDR_ID, 32'h0, result, data);
      if (result != RESULT_OKAY) begin
        violation($sformatf("idle_resets: ID read in the first hclk cycle after trst_n ended %s",
                            ahb.result_text(result)));
      end
    end
  join
  tap_status(status);
  if (status !== '0) begin
    violation($sformatf("idle_resets: BIST status %h after trst_n, expected 0", status));
  end
  end_idle_case("idle_resets", 3);
endtask

// LOAD set and released at idle, with configuration under LOAD and sets on either side (the Morwell-DET Design
// Review, case R18)
task automatic run_idle_load();
  int takes_before;
  int passes_before;
  clear_counts();
  reach_idle("idle_load: after power-up");

  expect_write(ADDR_CTRL, 32'h1, 1'b1, "idle_load: LOAD set");
  expect_read(ADDR_STATUS, 32'h0000_000B, 1'b1, "idle_load: STATUS under LOAD");
  expect_read(ADDR_NOISE_EST, 32'h0000_4000, 1'b1, "idle_load: NOISE_EST[0] under LOAD");

  // configuration under LOAD; each RECIP access ends with the scheduler's acknowledge
  expect_write(ADDR_NOISE_INIT, 32'h0002_4000, 1'b1, "idle_load: NOISE_INIT");
  expect_write(ADDR_CORR_SHIFT, 32'd10, 1'b1, "idle_load: CORR_SHIFT");
  expect_write(ADDR_RECIP, 32'h0000_1234, 1'b1, "idle_load: RECIP[0] write");
  expect_write(ADDR_RECIP + 16'd12, 32'h0000_0567, 1'b1, "idle_load: RECIP[3] write");
  expect_read(ADDR_RECIP, 32'h0000_1234, 1'b1, "idle_load: RECIP[0] read");
  expect_read(ADDR_RECIP + 16'd12, 32'h0000_0567, 1'b1, "idle_load: RECIP[3] read");

  // a set under LOAD is written without a search pass
  takes_before = takes;
  passes_before = pass_starts;
  send_words(8, 1'b1, "idle_load: set under LOAD");
  expect_period(takes_before, passes_before, 1'b0, 1, "idle_load: set under LOAD");

  // the release restarts every estimate from NOISE_INIT and takes CORR_SHIFT
  expect_write(ADDR_CTRL, 32'h0, 1'b1, "idle_load: LOAD release");
  expect_read(ADDR_STATUS, 32'h0000_000A, 1'b1, "idle_load: STATUS after the release");
  for (int s = 0; s < 8; s++) begin
    expect_read(ADDR_NOISE_EST + 16'(4 * s), 32'h0000_9000, 1'b1,
                $sformatf("idle_load: NOISE_EST[%0d] after the release", s));
  end
  if (dut.pass_shift !== 4'd10) begin
    violation($sformatf("idle_load: the correlation shift is %0d after the release, expected 10", dut.pass_shift));
  end

  takes_before = takes;
  passes_before = pass_starts;
  send_words(8, 1'b1, "idle_load: set after the release");
  expect_period(takes_before, passes_before, 1'b1, 2, "idle_load: set after the release");
  expect_read(ADDR_CTRL, 32'h0, 1'b1, "idle_load: CTRL at the end");
  end_idle_case("idle_load", 2);
endtask

// a BIST requested from the TAP at idle, its status, and the start-up sequence after it (case R18)
task automatic run_idle_bist();
  realtime updated;
  realtime deadline;
  logic [BIST_STATUS_BITS-1:0] status;
  int result;
  logic [31:0] data;
  int tries;
  int takes_before;
  int passes_before;
  clear_counts();
  reach_idle("idle_bist: after power-up");

  tap.go_idle();
  reach_idle("idle_bist: before the request");
  watch_what = "idle_bist: BIST request";
  watch_tck = idle_reached;
  bist_request(updated, status);
  watch_tck = 1'b0;
  if (!status[2] || status[1]) begin
    violation($sformatf("idle_bist: status %h after the request, expected running", status));
  end

  deadline = $realtime + BIST_LIMIT_NS;
  while (status[2] && $realtime < deadline) begin
    tap_status(status);
  end
  tap_status(status);
  if (status !== 21'h1) begin
    violation($sformatf("idle_bist: BIST status %h at the end, expected done alone", status));
  end
  if (soft_reset_last != BIST_RESET_CYCLES) begin
    violation($sformatf("idle_bist: the closing core reset held %0d clk edges", soft_reset_last));
  end

  // the core answers again once the closing reset has crossed, with the registers at reset
  tries = 0;
  do begin
    judged_transfer(1'b0, ADDR_ID, 32'h0, result, data);
    tries++;
  end while (result != RESULT_OKAY && tries < 50);
  if (result != RESULT_OKAY) begin
    violation("idle_bist: no ID read ended OKAY after the BIST");
  end
  expect_read(ADDR_STATUS, 32'h0000_000A, 1'b1, "idle_bist: STATUS after the BIST");
  expect_read(ADDR_REPLICA + 16'h2000 + 16'd40, 32'h0, 1'b1, "idle_bist: replica word left by the BIST");

  // start-up sequence
  expect_write(ADDR_CTRL, 32'h1, 1'b1, "idle_bist: LOAD set");
  expect_read(ADDR_STATUS, 32'h0000_000B, 1'b1, "idle_bist: STATUS under LOAD");
  expect_write(ADDR_REPLICA_ALL + 16'd40, 32'h1357_9BDF, 1'b1, "idle_bist: replica write");
  expect_write(ADDR_RECIP + 16'd4, 32'h0000_4321, 1'b1, "idle_bist: RECIP[1] write");
  expect_write(ADDR_RECIP + 16'd8, 32'h0000_0765, 1'b1, "idle_bist: RECIP[2] write");
  expect_read(ADDR_REPLICA + 16'h3000 + 16'd40, 32'h1357_9BDF, 1'b1, "idle_bist: replica read");
  expect_read(ADDR_RECIP + 16'd4, 32'h0000_4321, 1'b1, "idle_bist: RECIP[1] read");
  expect_read(ADDR_RECIP + 16'd8, 32'h0000_0765, 1'b1, "idle_bist: RECIP[2] read");
  expect_write(ADDR_NOISE_INIT, 32'h0003_0000, 1'b1, "idle_bist: NOISE_INIT");
  expect_write(ADDR_CTRL, 32'h0, 1'b1, "idle_bist: LOAD release");
  expect_read(ADDR_STATUS, 32'h0000_000A, 1'b1, "idle_bist: STATUS after the release");
  expect_read(ADDR_NOISE_EST + 16'd28, 32'h0000_C000, 1'b1, "idle_bist: NOISE_EST[7] after the release");

  takes_before = takes;
  passes_before = pass_starts;
  send_words(8, 1'b1, "idle_bist: set after the BIST");
  expect_period(takes_before, passes_before, 1'b1, 1, "idle_bist: set after the BIST");

  tap_status(status);
  if (status !== 21'h1) begin
    violation($sformatf("idle_bist: BIST status %h after the start-up, expected done alone", status));
  end
  end_idle_case("idle_bist", 1);
endtask
