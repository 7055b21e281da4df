// A core reset starts the bridge and the register file idle together, so no transfer at the ports can open a
// register access that the bridge did not start. These runs force the register file's rf_start to open one, as
// a power-up state without a core reset can, and to hide the bridge's own start from the register file. A
// stray access takes its address and data from the bridge's transfer registers, which hold the last transfer.
localparam logic [15:0] STRAY_REPLICA = ADDR_REPLICA + 16'h1000 + 16'h0010;
localparam logic [31:0] STRAY_REPLICA_VALUE = 32'h5EA1_0F0F;
localparam logic [15:0] STRAY_RECIP = ADDR_RECIP + 16'd20;

// the sweep's transfer takes its address phase at this hclk edge after the reference edge
localparam int STRAY_ADDRESS_EDGE = 6;
localparam int STRAY_SHORT_STEPS = 16;
localparam int STRAY_LONG_STEPS = 4;
// The steps are spread over the time to a quarter of an hclk period after the address phase, not over clk
// cycles, so that the sweep meets the request's arrival in clk at either grade of clk.
localparam real STRAY_STEP_NS = (STRAY_ADDRESS_EDGE + 0.25) * HCLK_PERIOD / STRAY_SHORT_STEPS;

int stray_sequence = 0;
int stray_plain_waits = 0;

task automatic open_stray_access();
  @(negedge clk);
  force dut.u_regfile.rf_start = 1'b1;
  @(negedge clk);
  release dut.u_regfile.rf_start;
endtask

// a search pass, so that a partition access opened now waits until the period ends
task automatic start_period();
  push_sets(1, stray_sequence);
  stray_sequence = (stray_sequence + 1) % 32;
  samples.wait_drained();
  wait_cycles(8);
endtask

// One transfer against a stray access opened step steps after an hclk edge, while the bridge is idle.
// The transfer's address phase follows at hclk edge STRAY_ADDRESS_EDGE, so the early steps open the access
// long before it and the last ones open it just before the request reaches clk.
task automatic transfer_against_stray(bit write, logic [15:0] addr, logic [31:0] wdata, bit long_access, int step,
                                      output logic [31:0] rdata, output int result, output int waits);
  if (long_access) begin
    start_period();
  end
  @(posedge hclk);
  fork
    begin
      #((STRAY_ADDRESS_EDGE - 1) * HCLK_PERIOD - 1.0);
      ahb.transfer(write, addr, wdata, 3'd2, rdata, result, waits);
    end
    begin
      #(step * STRAY_STEP_NS);
      open_stray_access();
    end
  join
endtask

// (a) ID reads against stray partition reads. A short stray access ends before the request reaches clk in the
// early steps and after it in the late ones, where the read waits for it. A long one waits for a period end.
task automatic stray_reads(bit long_access, string what);
  int steps;
  int waited;
  steps = long_access ? STRAY_LONG_STEPS : STRAY_SHORT_STEPS;
  waited = 0;
  for (int k = 0; k < steps; k++) begin
    logic [31:0] data;
    int result;
    int waits;
    ahb.expect_read(STRAY_REPLICA, STRAY_REPLICA_VALUE, {what, ": replica word"});
    transfer_against_stray(1'b0, ADDR_ID, 32'h0, long_access, k, data, result, waits);
    if ($test$plusargs("verbose")) begin
      $display("%s step %0d: %s %h after %0d waits", what, k, ahb.result_text(result), data, waits);
    end
    check(result == RESULT_OKAY && data == id_value(), $sformatf("%s step %0d: ID read gave %s %h", what, k,
          ahb.result_text(result), data));
    waited += waits > stray_plain_waits;
  end

  // the sweep must have met the access both ended and still open
  $display("%s: %0d of %0d ID reads waited for the stray access", what, waited, steps);
  check(waited > 0 && (long_access || waited < steps), $sformatf("%s: %0d of %0d reads waited", what, waited,
        steps));
endtask

// (c) RECIP writes against a stray partition access that writes the old value. The new value is written once,
// and nothing that the stray access still holds lands after it.
task automatic stray_writes(bit long_access, string what);
  int steps;
  steps = long_access ? STRAY_LONG_STEPS : STRAY_SHORT_STEPS;
  for (int k = 0; k < steps; k++) begin
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int result;
    int waits;
    old_value = 32'h0000_1100 + k;
    new_value = 32'h0000_2200 + k;
    ahb.write(STRAY_RECIP, old_value);
    transfer_against_stray(1'b1, STRAY_RECIP, new_value, long_access, k, data, result, waits);
    check(result == RESULT_OKAY, $sformatf("%s step %0d: RECIP write answered %s", what, k,
          ahb.result_text(result)));
    ahb.expect_read(STRAY_RECIP, new_value, $sformatf("%s step %0d: RECIP after the write", what, k));
    ahb.expect_read(ADDR_THRESH_MULT, 32'h0A0, $sformatf("%s step %0d: THRESH_MULT", what, k));
    ahb.expect_read(STRAY_RECIP, new_value, $sformatf("%s step %0d: RECIP read again", what, k));
  end
  ahb.write(STRAY_RECIP, 32'h0);
endtask

// The bench's run selection names only stray_access and stale_access, so the runs added since are chosen
// under stray_access by +stray_run.
task automatic run_stray_access();
  logic [31:0] data;
  int result;
  string run;
  if ($value$plusargs("stray_run=%s", run)) begin
    if (run == "neighbour_stuck") begin
      run_neighbour_stuck();
    end else begin
      fail($sformatf("unknown stray run %s", run));
    end
    return;
  end
  watchdog_ns = 2.0e6;
  wait_core_ready(40, "after power-up");
  poll_register(ADDR_STATUS, 32'h4, 32'h0, 5000, "after power-up: period end");
  ahb.write(STRAY_REPLICA, STRAY_REPLICA_VALUE);
  ahb.transfer(1'b0, ADDR_ID, 32'h0, 3'd2, data, result, stray_plain_waits);
  stray_reads(1'b0, "short stray read");
  stray_reads(1'b1, "long stray read");
  stray_writes(1'b0, "short stray write");
  stray_writes(1'b1, "long stray write");
  samples.flush();
  check_set_count("after the stray accesses");
endtask

// (b) The bridge's clk half left in its access state with no access in the register file: its start is hidden
// from the register file, and hresetn then marks the access stale. The transfers after the release must end
// with their own results.
task automatic stale_bridge_access(bit write, logic [15:0] addr, string what);
  logic [31:0] data;
  int result;
  int waits;
  @(posedge hclk);
  force dut.u_regfile.rf_start = 1'b0;
  fork
    ahb.transfer(write, addr, 32'h0000_0ACE, 3'd2, data, result, waits);
    begin
      #(8 * HCLK_PERIOD);
      release dut.u_regfile.rf_start;
      #(8.5 * HCLK_PERIOD);
      hresetn = 1'b0;
      #(RESET_MIN_NS);
      release_after_hclk_edge();
    end
  join
  check(result == RESULT_ABORTED, $sformatf("%s: transfer with its start hidden gave %s", what,
        ahb.result_text(result)));
  read_after_bus_reset(ADDR_ID, data, what);
  check(data == id_value(), $sformatf("%s: first read after the bus reset gave %h", what, data));
  ahb.write(ADDR_THRESH_MULT, 32'h0B7);
  ahb.expect_read(ADDR_THRESH_MULT, 32'h0B7, {what, ": THRESH_MULT"});
  ahb.write(STRAY_RECIP, 32'h0000_3300);
  ahb.expect_read(STRAY_RECIP, 32'h0000_3300, {what, ": RECIP"});
  ahb.write(ADDR_THRESH_MULT, 32'h0A0);
  ahb.write(STRAY_RECIP, 32'h0);
endtask

task automatic run_stale_access();
  watchdog_ns = 1.0e6;
  wait_core_ready(40, "after power-up");
  poll_register(ADDR_STATUS, 32'h4, 32'h0, 5000, "after power-up: period end");
  stale_bridge_access(1'b0, ADDR_THRESH_MULT, "stale register read");
  stale_bridge_access(1'b1, ADDR_THRESH_MULT, "stale register write");
  stale_bridge_access(1'b0, STRAY_RECIP, "stale RECIP read");
  stale_bridge_access(1'b1, STRAY_RECIP, "stale RECIP write");
endtask

// A neighbour of the register file that powers up holding a task with nothing in flight never answers a
// register access before a core reset: the context engine in its scan, the scheduler in a search, a partition
// with a pass active. These runs put each such state into a core that is then not reset, and the register
// file must end the access with ERROR at its wait limit. The state that the register file itself powered up
// in before its requests were decoded from its state (an access open with its neighbours idle) is run too.
localparam int NEIGHBOUR_LIMIT = 16383;
localparam int NEIGHBOUR_LATEST = 16500;
localparam logic [15:0] NEIGHBOUR_CONTEXT = ADDR_CTX + 16'h0044;

// the limit's transfers hold the data phase for about 6,400 hclk cycles, and two limits in a row for twice that
localparam int NEIGHBOUR_HCLK_WAITS = 7000;

task automatic hold_context_scan();
  @(negedge clk);
  force dut.u_context.state = dut.u_context.SCAN;
  #1.0;
  release dut.u_context.state;
endtask

task automatic hold_scheduler_search();
  @(negedge clk);
  force dut.u_scheduler.state = dut.u_scheduler.SEARCH;
  #1.0;
  release dut.u_scheduler.state;
endtask

task automatic hold_partition_pass();
  @(negedge clk);
  force dut.u_part0.pass_active = 1'b1;
  force dut.u_part0.pass_busy = 1'b1;
  #1.0;
  release dut.u_part0.pass_active;
  release dut.u_part0.pass_busy;
endtask

// the register file's access takes its fields from the bridge's last transfer, so a read comes first
task automatic open_orphan_access(bit to_context);
  logic [31:0] data;
  ahb.read(ADDR_ID, data);
  @(negedge clk);
  if (to_context) begin
    force dut.u_regfile.rstate = dut.u_regfile.R_CONTEXT;
  end else begin
    force dut.u_regfile.rstate = dut.u_regfile.R_PARTITION;
  end
  #1.0;
  release dut.u_regfile.rstate;
endtask

function automatic bit neighbour_held(int kind);
  case (kind)
    0: return dut.u_context.state == dut.u_context.SCAN;
    1: return dut.u_scheduler.state == dut.u_scheduler.SEARCH;
    default: return dut.u_part0.pass_busy == 1'b1 && dut.u_scheduler.state == dut.u_scheduler.IDLE;
  endcase
endfunction

// one transfer that must end with ERROR and zero data between earliest and latest clk cycles after it starts
task automatic transfer_to_limit(bit write, logic [15:0] addr, longint unsigned earliest, longint unsigned latest,
                                 string what);
  logic [31:0] data;
  int result;
  int waits;
  longint unsigned start;
  longint unsigned cycles;
  start = samples.cycle;
  ahb.transfer(write, addr, 32'h0000_0C0C, 3'd2, data, result, waits);
  cycles = samples.cycle - start;
  $display("%s: %s %h after %0d clk cycles", what, ahb.result_text(result), data, cycles);
  check(result == RESULT_ERROR && data == 32'h0, $sformatf("%s: %s %h, expected ERROR with zero data", what,
        ahb.result_text(result), data));
  check(cycles >= earliest && cycles <= latest, $sformatf("%s: ended after %0d clk cycles, expected %0d to %0d",
        what, cycles, earliest, latest));
endtask

// local registers answer at once while the neighbour stays held
task automatic local_access_after(string what);
  ahb.expect_read(ADDR_ID, id_value(), {what, ": ID"});
  ahb.write(ADDR_THRESH_MULT, 32'h0B5);
  ahb.expect_read(ADDR_THRESH_MULT, 32'h0B5, {what, ": THRESH_MULT"});
  ahb.write(ADDR_THRESH_MULT, 32'h0A0);
endtask

// a core reset clears the held state, and the neighbour answers again
task automatic core_reset_after(string what);
  logic [31:0] data;
  int result;
  int waits;
  pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
  wait_core_ready(40, {what, ": after the core reset"});
  poll_register(ADDR_STATUS, 32'h4, 32'h0, 5000, {what, ": period end after the core reset"});
  ahb.transfer(1'b0, STRAY_REPLICA, 32'h0, 3'd2, data, result, waits);
  check(result == RESULT_OKAY && data == STRAY_REPLICA_VALUE, $sformatf(
        "%s: replica read after the core reset gave %s %h", what, ahb.result_text(result), data));
  ahb.expect_read(NEIGHBOUR_CONTEXT, 32'h0, {what, ": context read after the core reset"});
endtask

task automatic neighbour_case(int kind, string what);
  case (kind)
    0: hold_context_scan();
    1: hold_scheduler_search();
    default: hold_partition_pass();
  endcase
  wait_cycles(16);
  check(neighbour_held(kind), {what, ": the held state did not take"});
  if (kind == 0) begin
    transfer_to_limit(1'b0, NEIGHBOUR_CONTEXT, NEIGHBOUR_LIMIT, NEIGHBOUR_LATEST, {what, ": context read"});
  end else begin
    transfer_to_limit(1'b0, STRAY_REPLICA, NEIGHBOUR_LIMIT, NEIGHBOUR_LATEST, {what, ": replica read"});
    transfer_to_limit(1'b1, STRAY_RECIP, NEIGHBOUR_LIMIT, NEIGHBOUR_LATEST, {what, ": RECIP write"});
  end
  check(neighbour_held(kind), {what, ": the neighbour left its held state before the core reset"});
  local_access_after(what);
  core_reset_after(what);
endtask

// An access open in the register file with its neighbours idle is answered by the neighbour, and the
// transfer behind it ends OKAY long before the limit.
task automatic orphan_case(bit to_context, string what);
  logic [31:0] data;
  int result;
  int waits;
  longint unsigned start;
  open_orphan_access(to_context);
  start = samples.cycle;
  while (dut.u_regfile.rstate != dut.u_regfile.R_IDLE && samples.cycle - start < 256) begin
    @(posedge clk);
  end
  check(dut.u_regfile.rstate == dut.u_regfile.R_IDLE, {what, ": the open access was not answered"});
  $display("%s: the open access ended after %0d clk cycles", what, samples.cycle - start);
  if (to_context) begin
    ahb.transfer(1'b0, NEIGHBOUR_CONTEXT, 32'h0, 3'd2, data, result, waits);
    check(result == RESULT_OKAY && data == 32'h0 && waits < 64, $sformatf(
          "%s: context read gave %s %h after %0d waits", what, ahb.result_text(result), data, waits));
  end else begin
    ahb.transfer(1'b0, STRAY_REPLICA, 32'h0, 3'd2, data, result, waits);
    check(result == RESULT_OKAY && data == STRAY_REPLICA_VALUE && waits < 64, $sformatf(
          "%s: replica read gave %s %h after %0d waits", what, ahb.result_text(result), data, waits));
  end
  local_access_after(what);
endtask

// An access open in the register file against a held scheduler ends at the limit, and a transfer that arrives
// meanwhile waits for it and then for its own limit: the longest wait from any power-up state.
task automatic orphan_held_case(string what);
  hold_scheduler_search();
  open_orphan_access(1'b0);
  transfer_to_limit(1'b0, STRAY_REPLICA, 2 * NEIGHBOUR_LIMIT, NEIGHBOUR_LATEST + NEIGHBOUR_LIMIT + 1,
                    {what, ": replica read"});
  check(neighbour_held(1), {what, ": the scheduler left its search before the core reset"});
  local_access_after(what);
  core_reset_after(what);
endtask

task automatic run_neighbour_stuck();
  watchdog_ns = 4.0e6;
  wait_core_ready(40, "after power-up");
  poll_register(ADDR_STATUS, 32'h4, 32'h0, 5000, "after power-up: period end");
  ahb.write(STRAY_REPLICA, STRAY_REPLICA_VALUE);
  ahb.wait_limit = NEIGHBOUR_HCLK_WAITS;
  neighbour_case(0, "context engine in its scan");
  neighbour_case(1, "scheduler in a search");
  neighbour_case(2, "partition 0 with a pass active");
  orphan_case(1'b1, "open context access");
  orphan_case(1'b0, "open partition access");
  ahb.wait_limit = 2 * NEIGHBOUR_HCLK_WAITS;
  orphan_held_case("open partition access against a scheduler in a search");
  samples.flush();
  check_set_count("after the held neighbours");
endtask
