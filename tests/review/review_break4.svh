// release 4.0's retimed stages and registered gate enables

bit staged_watch = 1'b0;

// partition stages against release 3.0's forms
`define STAGED_CHECK(part) \
  review_staged_check #(.NAME(`"part`")) part``_staged ( \
    .enable          (staged_watch), \
    .clk             (dut.part.clk), \
    .rst_n           (dut.part.rst_n), \
    .metric_clk      (dut.part.u_metric.gclk), \
    .phase           (dut.part.u_metric.phase), \
    .half            (dut.part.u_metric.half), \
    .shift           (dut.part.u_metric.shift), \
    .corr_a          (dut.part.u_metric.corr_a), \
    .corr_b          (dut.part.u_metric.corr_b), \
    .operand         (dut.part.u_metric.operand), \
    .rounded         ({dut.part.u_metric.rounded[3], dut.part.u_metric.rounded[2], dut.part.u_metric.rounded[1], \
                       dut.part.u_metric.rounded[0]}), \
    .square          ({dut.part.u_metric.square[3], dut.part.u_metric.square[2], dut.part.u_metric.square[1], \
                       dut.part.u_metric.square[0]}), \
    .met_valid       (dut.part.u_metric.met_valid), \
    .met_quad        (dut.part.u_metric.met_quad), \
    .met_data        (dut.part.u_metric.met_data), \
    .step            (dut.part.u_cancel.step), \
    .scale           (dut.part.u_cancel.scale), \
    .data_subtract   (dut.part.u_cancel.data_subtract), \
    .replica_word    (dut.part.u_cancel.replica_word), \
    .replica_byte    (dut.part.u_cancel.replica_byte), \
    .selected        (dut.part.u_cancel.selected), \
    .selected_recip  (dut.part.u_cancel.selected_recip), \
    .recip           (dut.part.u_cancel.recip), \
    .gain            (dut.part.u_cancel.gain), \
    .lane_accumulate (dut.part.u_engine.lane_accumulate), \
    .acc_first       ({dut.part.g_lane[7].u_lane.acc_first, dut.part.g_lane[6].u_lane.acc_first, \
                       dut.part.g_lane[5].u_lane.acc_first, dut.part.g_lane[4].u_lane.acc_first, \
                       dut.part.g_lane[3].u_lane.acc_first, dut.part.g_lane[2].u_lane.acc_first, \
                       dut.part.g_lane[1].u_lane.acc_first, dut.part.g_lane[0].u_lane.acc_first}), \
    .stage_first     (dut.part.u_engine.stage[4].first) \
  );

`STAGED_CHECK(u_part0)
`STAGED_CHECK(u_part1)
`STAGED_CHECK(u_part2)
`STAGED_CHECK(u_part3)

`undef STAGED_CHECK

// read registers of the context and queue macros, which take a read gate from release 4.0
`define STAGED_READ_CHECK(name, width, path, output_data, read_data) \
  review_read_check #(.WIDTH(width), .NAME(`"path`")) name ( \
    .clk       (dut.path.clk), \
    .pending   (dut.path.rd_pending), \
    .bist_read (dut.path.bist_en && dut.path.bist_ren), \
    .dout      (dut.path.output_data), \
    .data      (dut.path.read_data) \
  );

`STAGED_READ_CHECK(staged_context0, 64, u_context.g_macro[0].u_sram, dout, rdata)
`STAGED_READ_CHECK(staged_context1, 64, u_context.g_macro[1].u_sram, dout, rdata)
`STAGED_READ_CHECK(staged_context2, 64, u_context.g_macro[2].u_sram, dout, rdata)
`STAGED_READ_CHECK(staged_context3, 64, u_context.g_macro[3].u_sram, dout, rdata)
`STAGED_READ_CHECK(staged_queue0, 32, u_report_queue.g_macro[0].u_sram, b_dout, rd_data)
`STAGED_READ_CHECK(staged_queue1, 32, u_report_queue.g_macro[1].u_sram, b_dout, rd_data)

`undef STAGED_READ_CHECK

// The core gate, the root gates and the datapath gate must be enabled in every cycle where release 3.0's
// enable or test enable is high. Cycles where they are open beyond it are counted.
localparam int STAGED_GATES = 6;
longint unsigned staged_gate_checks = 0;
longint unsigned staged_extra_open[STAGED_GATES];
int staged_reset_lag = 0;

always @(negedge clk) begin
  if (staged_watch) begin
    logic [STAGED_GATES-1:0] release3;
    release3[0] = (|dut.u_clock_reset.part_clk_en) || dut.u_clock_reset.dp_clk_en
                  || (|dut.u_clock_reset.unit_clk_en) || scan_en || !dut.core_rst_n;
    for (int p = 0; p < 4; p++) begin
      release3[1+p] = dut.u_clock_reset.part_clk_en[p] || scan_en;
    end
    release3[5] = dut.u_clock_reset.dp_clk_en || scan_en;
    staged_gate_checks++;
    for (int g = 0; g < STAGED_GATES; g++) begin
      if (release3[g] === 1'b1 && tried_en[g] !== 1'b1) begin
        violation($sformatf("%s is closed in a cycle where release 3.0 enables it", tried_name[g]));
      end else if (release3[g] === 1'b0 && tried_en[g] === 1'b1) begin
        staged_extra_open[g]++;
      end
    end

    // the gates' reset term follows the core reset at the next edge
    if (!scan_en && dut.core_rst_n === 1'b1 && dut.u_clock_reset.gate_rst_n !== 1'b1) begin
      staged_reset_lag++;
      if (staged_reset_lag > 1) begin
        violation($sformatf("gate_rst_n is %b for %0d cycles after the core reset ended", dut.u_clock_reset.gate_rst_n,
                            staged_reset_lag));
      end
    end else begin
      staged_reset_lag = 0;
    end
  end
end

function automatic void staged_begin(string name);
  tried_begin(name);
  staged_watch = 1'b1;
  staged_gate_checks = 0;
  foreach (staged_extra_open[g]) begin
    staged_extra_open[g] = 0;
  end
endfunction

function automatic void staged_gates_summary(string name);
  string text;
  text = "";
  for (int g = 0; g < STAGED_GATES; g++) begin
    text = {text, (g == 0) ? "" : ", ", $sformatf("%s %0d", tried_name[g], staged_extra_open[g])};
  end
  $display("REVIEW %s: early gates checked in %0d clk cycles, cycles open beyond release 3.0's enable: %s", name,
           staged_gate_checks, text);
endfunction

// partition mismatches join the violations at each case's summary
int staged_counted = 0;
int staged_reads_counted = 0;

function automatic void staged_collect(string name, bit need_cancel);
  int total;
  longint unsigned above;
  longint unsigned below;
  longint unsigned up;
  logic [15:0] shifts;
  longint unsigned reads;
  longint unsigned bist_reads;
  int read_total;
  total = u_part0_staged.mismatches + u_part1_staged.mismatches + u_part2_staged.mismatches + u_part3_staged.mismatches;
  if (total > staged_counted) begin
    violation($sformatf("%s: %0d values of the partitions' retimed stages differ from release 3.0's", name,
                        total - staged_counted));
    violations += total - staged_counted - 1;
    kind_count[KIND_OUTCOME] += total - staged_counted - 1;
    staged_counted = total;
  end
  reads = staged_context0.reads + staged_context1.reads + staged_context2.reads + staged_context3.reads
        + staged_queue0.reads + staged_queue1.reads;
  bist_reads = staged_context0.bist_reads + staged_context1.bist_reads + staged_context2.bist_reads
             + staged_context3.bist_reads + staged_queue0.bist_reads + staged_queue1.bist_reads;
  read_total = staged_context0.mismatches + staged_context1.mismatches + staged_context2.mismatches
             + staged_context3.mismatches + staged_queue0.mismatches + staged_queue1.mismatches;
  if (read_total > staged_reads_counted) begin
    violation($sformatf("%s: %0d read register values of the context and queue wrappers differ from the enable multiplexer's",
                        name, read_total - staged_reads_counted), KIND_READ);
    violations += read_total - staged_reads_counted - 1;
    kind_count[KIND_READ] += read_total - staged_reads_counted - 1;
    staged_reads_counted = read_total;
  end
  $display("REVIEW %s: context and queue read registers: %0d reads checked (%0d of them BIST reads), %0d mismatches",
           name, reads, bist_reads, read_total);
  above = u_part0_staged.rounded_above + u_part1_staged.rounded_above + u_part2_staged.rounded_above
        + u_part3_staged.rounded_above;
  below = u_part0_staged.rounded_below + u_part1_staged.rounded_below + u_part2_staged.rounded_below
        + u_part3_staged.rounded_below;
  up = u_part0_staged.rounded_up + u_part1_staged.rounded_up + u_part2_staged.rounded_up + u_part3_staged.rounded_up;
  shifts = u_part0_staged.shifts_seen | u_part1_staged.shifts_seen | u_part2_staged.shifts_seen | u_part3_staged.shifts_seen;
  $display("REVIEW %s: partition 0: %0d operand, %0d rounding, %0d square, %0d beat, %0d gain, %0d replica and %0d first-tap checks in %0d cancellations",
           name, u_part0_staged.operand_checks, u_part0_staged.round_checks, u_part0_staged.square_checks,
           u_part0_staged.beat_checks, u_part0_staged.gain_checks, u_part0_staged.replica_checks,
           u_part0_staged.first_checks, u_part0_staged.cancellations);
  $display("REVIEW %s: cancellations in partitions 1 to 3: %0d %0d %0d, roundings saturated above %0d, below %0d, rounded up %0d, shifts seen %b, %0d mismatches",
           name, u_part1_staged.cancellations, u_part2_staged.cancellations, u_part3_staged.cancellations, above, below,
           up, shifts, total);
  if (need_cancel) begin
    if (u_part0_staged.cancellations == 0 || u_part1_staged.cancellations == 0 || u_part2_staged.cancellations == 0
        || u_part3_staged.cancellations == 0 || u_part0_staged.beat_checks == 0 || u_part0_staged.replica_checks == 0
        || u_part0_staged.first_checks == 0) begin
      violation($sformatf("%s: a partition ran no cancellation or no checked beat", name));
    end
    if (staged_context0.reads == 0 || staged_queue0.reads == 0) begin
      violation($sformatf("%s: no context or queue read was checked", name));
    end
    if (above == 0 || below == 0 || up == 0 || shifts != 16'hFFFF) begin
      violation($sformatf("%s: the roundings missed a corner or a shift", name));
    end
  end
endfunction

// a LOAD change, applied between periods, and the wait until STATUS shows it
task automatic staged_load_change(bit load);
  logic [31:0] data;
  int result;
  int waits;
  int tries;
  tried_write(ADDR_CTRL, 32'(load), "staged_load LOAD");
  tries = 0;
  do begin
    ahb.transfer(1'b0, ADDR_STATUS, 32'h0, 3'd2, data, result, waits);
    tries++;
  end while ((result != RESULT_OKAY || data[0] != load) && tries < 20000);
  if (tries >= 20000) begin
    violation($sformatf("staged_load: STATUS does not show LOAD %b", load));
  end
endtask

// Full load with the correlation shift moved through all 16 values, each loaded at a LOAD release: every pass detects, so each period runs a
// search and four cancellations. Some periods start from closed gates and some follow back to back.
task automatic run_staged_load();
  int trials;
  trials = trials_or(32);
  staged_begin("staged_load");
  tried_idle("staged_load start");

  // replica, energies and a low threshold, and the hold-off spent under LOAD
  tried_write(ADDR_CTRL, 32'h1, "staged_load LOAD");
  for (int t = 0; t < 1024; t++) begin
    tried_write(ADDR_REPLICA_ALL + 16'(4 * t), $urandom, "staged_load replica");
  end
  for (int s = 0; s < 8; s++) begin
    tried_write(ADDR_RECIP + 16'(4 * s), 32'h0400 + 32'(s), "staged_load RECIP");
  end
  tried_write(ADDR_THRESH_MULT, 32'h1, "staged_load THRESH_MULT");
  plain_allowed = '{32'h1};
  long_allowed = '{32'h0402};
  tried_send_sets(520, 0);
  tried_write(ADDR_CTRL, 32'h0, "staged_load LOAD release");

  for (int k = 0; k < trials; k++) begin
    tried_write(ADDR_CORR_SHIFT, 32'(k % 16), "staged_load CORR_SHIFT");
    staged_load_change(1'b1);
    staged_load_change(1'b0);
    if (k % 3 == 0) begin
      tried_idle($sformatf("staged_load period %0d", k), 400000.0);
    end
    tried_send_sets(1 + k % 2, $urandom_range(40));
  end
  tried_idle("staged_load end", 400000.0);
  staged_watch = 1'b0;
  staged_collect("staged_load", 1'b1);
  staged_gates_summary("staged_load");
  tried_pulses_summary("staged_load");
  settle("staged_load");
  case_summary("staged_load", trials);
endtask

// one event that opens the core's gates from idle: a sample set, a transfer or a LOAD change
task automatic staged_event(int kind, string what);
  int result;
  logic [31:0] data;
  case (kind)
    0: tried_send_sets(1, 0);
    1: judged_transfer(1'b1, ADDR_PLAIN, 32'h900 + 32'($urandom_range(255)), result, data);
    default: begin
      tried_write(ADDR_CTRL, 32'h1, {what, " LOAD"});
      tried_write(ADDR_CTRL, 32'h0, {what, " LOAD release"});
    end
  endcase
endtask

// Resets in the cycles that the enable registers add: rst_n asserted 0 to 5 clk cycles after an event that
// opened the gates from idle, released at moving phases, asserted again in the cycle where gate_rst_n has not
// yet followed, and an event in the first cycles after the release. Then BIST starts while the root gates'
// enable registers lag, at idle and straight after a core reset.
task automatic run_staged_gates();
  int trials;
  int result;
  logic [31:0] data;
  trials = trials_or(36);
  staged_begin("staged_gates");
  for (int k = 0; k < trials; k++) begin
    int kind;
    int delay;
    int after;
    kind = k % 3;
    delay = (k / 3) % 6;
    after = (k / 2) % 3;
    tried_idle($sformatf("staged_gates trial %0d start", k));
    staged_event(kind, $sformatf("staged_gates trial %0d", k));
    repeat (delay) begin
      @(posedge clk);
    end
    #(phase_offset(k, 1.31, CLK_PERIOD));
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    #(phase_offset(k, 2.9, CLK_PERIOD));
    rst_n = 1'b1;
    @(posedge dut.core_rst_n);
    if (k % 2 == 1) begin
      // again while gate_rst_n is still low, or in the cycles after it rose
      repeat (after) begin
        @(posedge clk);
      end
      #(phase_offset(k, 0.77, CLK_PERIOD));
      rst_n = 1'b0;
      #(RESET_MIN_NS);
      rst_n = 1'b1;
      @(posedge dut.core_rst_n);
    end
    repeat (after) begin
      @(posedge clk);
    end
    fork
      tried_send_sets(1, 0);
      judged_transfer(1'b0, ADDR_PLAIN, 32'h0, result, data);
    join
    tried_idle($sformatf("staged_gates trial %0d after the release", k), 100000.0);
    tried_expect(ADDR_SET_COUNT, 32'hFFFF_FFFF, 32'h1, $sformatf("staged_gates trial %0d SET_COUNT", k));
    tried_expect(ADDR_CTRL, 32'h1, 32'h0, $sformatf("staged_gates trial %0d CTRL", k));
    judged_transfer(1'b0, ADDR_PLAIN, 32'h0, result, data);
  end

  // BIST at idle, after a set, and straight after a core reset
  for (int k = 0; k < 6; k++) begin
    realtime updated;
    logic [BIST_STATUS_BITS-1:0] status;
    tried_idle($sformatf("staged_gates BIST %0d start", k));
    if (k % 3 == 1) begin
      tried_send_sets(1, 0);
    end else if (k % 3 == 2) begin
      #(phase_offset(k, 1.7, CLK_PERIOD));
      rst_n = 1'b0;
      #(RESET_MIN_NS);
      rst_n = 1'b1;
      @(posedge dut.core_rst_n);
      #(CORE_TO_TCK_NS);
    end
    bist_request(updated, status);
    if (!status[2] && !status[0]) begin
      violation($sformatf("staged_gates BIST %0d: not started, status %h", k, status));
    end
    wait_bist_idle(status, "staged_gates");
    if (status != 21'h1) begin
      violation($sformatf("staged_gates BIST %0d: status %h", k, status));
    end
    tried_idle($sformatf("staged_gates BIST %0d end", k), 100000.0);
  end
  tap.go_idle();
  tap_instruction(IR_IDCODE, "staged_gates IDCODE instruction");
  tap_idcode("staged_gates");
  staged_watch = 1'b0;
  staged_collect("staged_gates", 1'b0);
  staged_gates_summary("staged_gates");
  tried_pulses_summary("staged_gates");
  settle("staged_gates");
  case_summary("staged_gates", trials);
endtask

// Scan shift with chain data in the enable registers: while scan_en is high every clk edge leaves a random
// value in gate_rst_n and in each enable register, as a shift through them does, and every gate of the top
// must still pass every edge of the clock above it.
bit staged_chain = 1'b0;
logic [6:0] staged_chain_data = '0;

always @(posedge clk) begin
  if (staged_chain) begin
    #0.5;
    staged_chain_data = 7'($urandom);
    force dut.u_clock_reset.gate_rst_n = staged_chain_data[0];
    force dut.u_clock_reset.core_gate_en = staged_chain_data[1];
    force dut.u_clock_reset.dp_gate_en = staged_chain_data[2];
    force dut.u_clock_reset.part_gate_en = staged_chain_data[6:3];
    #0.01;
    release dut.u_clock_reset.gate_rst_n;
    release dut.u_clock_reset.core_gate_en;
    release dut.u_clock_reset.dp_gate_en;
    release dut.u_clock_reset.part_gate_en;
  end
end

task automatic run_staged_scan();
  int trials;
  int start_edges[TRIED_GATES];
  int parent_start[TRIED_GATES];
  int passed;
  int result;
  logic [31:0] data;
  logic [63:0] captured;
  trials = trials_or(4);
  staged_begin("staged_scan");
  for (int k = 0; k < trials; k++) begin
    tried_idle($sformatf("staged_scan trial %0d start", k));
    tap.go_idle();
    #(phase_offset(k, 3.3, CLK_PERIOD));
    test_mode = 1'b1;
    #(phase_offset(k, 1.9, HCLK_PERIOD));
    scan_en = 1'b1;
    #(TCK_PERIOD);
    staged_chain = 1'b1;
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
        violation($sformatf("staged_scan trial %0d: %s passed %0d of %0d edges with scan_en high and chain data in the enable registers",
                            k, tried_name[g], gated, parent));
      end else begin
        passed++;
      end
    end
    staged_chain = 1'b0;
    #(phase_offset(k, 2.3, CLK_PERIOD));
    scan_en = 1'b0;
    #(phase_offset(k, 5.3, CLK_PERIOD));
    test_mode = 1'b0;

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
    tried_idle($sformatf("staged_scan trial %0d after the resets", k), 5000.0);
    do begin
      judged_transfer(1'b0, ADDR_ID, 32'h0, result, data);
    end while (result != RESULT_OKAY);
    judged_transfer(1'b1, ADDR_PLAIN, 32'h600 + k, result, data);
    judged_transfer(1'b0, ADDR_PLAIN, 32'h0, result, data);
    tried_send_sets(1, 0);
    tried_idle($sformatf("staged_scan trial %0d after a set", k), 100000.0);
    tried_expect(ADDR_SET_COUNT, 32'hFFFF_FFFF, 32'h1, $sformatf("staged_scan trial %0d SET_COUNT", k));
    tap.go_idle();
    tap.shift_data(32, 64'h0, captured);
    if (captured[31:0] != IDCODE_VALUE) begin
      violation($sformatf("staged_scan trial %0d: IDCODE after scan gave %h", k, captured[31:0]));
    end
    $display("REVIEW staged_scan trial %0d: %0d of %0d gates passed every edge with scan_en high", k, passed, TRIED_GATES);
  end
  staged_watch = 1'b0;
  staged_collect("staged_scan", 1'b0);
  staged_gates_summary("staged_scan");
  settle("staged_scan");
  case_summary("staged_scan", trials);
endtask
