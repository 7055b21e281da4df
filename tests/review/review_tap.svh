localparam longint unsigned BIST_LIMIT_NS = 400000;
localparam int BIST_RESET_CYCLES = 32;

// core reset that closes a BIST
int soft_reset_edges = 0;
int soft_reset_last = 0;
realtime soft_reset_start = 0.0;
realtime soft_reset_length = 0.0;
bit soft_reset_seen = 1'b0;

always @(posedge clk) begin
  if (dut.core_soft_reset) begin
    soft_reset_edges++;
  end
end

always @(posedge dut.core_soft_reset) begin
  soft_reset_seen = 1'b1;
  soft_reset_edges = 0;
  soft_reset_start = $realtime;
end

always @(negedge dut.core_soft_reset iff soft_reset_seen) begin
  soft_reset_last = soft_reset_edges;
  soft_reset_length = $realtime - soft_reset_start;
  $display("REVIEW BIST core reset: %0d clk edges, %0.1f ns", soft_reset_last, soft_reset_length);
end

// start of the last BIST, and of its March test
realtime bist_hold_rise = 0.0;
realtime bist_run_rise = 0.0;

always @(posedge dut.bist_hold) begin
  bist_hold_rise = $realtime;
end

always @(posedge dut.bist_run) begin
  bist_run_rise = $realtime;
end

always @(dut.bist_req or dut.bist_ack or dut.u_tap.ack_tck or dut.core_down_tck or dut.bist_hold or dut.bist_run) begin
  if ($test$plusargs("verbose")) begin
    $display("REVIEW %0.1f: bist_req %b bist_ack %b ack_tck %b core_down_tck %b bist_hold %b bist_run %b", $realtime,
             dut.bist_req, dut.bist_ack, dut.u_tap.ack_tck, dut.core_down_tck, dut.bist_hold, dut.bist_run);
  end
end

// Reads BIST_STATUS until no request is open and no test runs, and then once more, because done is set one
// tck cycle after running clears, so a capture in that cycle shows neither.
task automatic wait_bist_idle(output logic [BIST_STATUS_BITS-1:0] status, input string what);
  realtime deadline;
  deadline = $realtime + BIST_LIMIT_NS;
  forever begin
    tap.read_bist_status(status);
    if (!status[2]) begin
      tap.read_bist_status(status);
      return;
    end
    if ($realtime > deadline) begin
      fail($sformatf("%s: BIST still running, status %h", what, status));
      return;
    end
  end
endtask

// BIST request, with its Update-DR time and the status after it
task automatic bist_request(output realtime updated, output logic [BIST_STATUS_BITS-1:0] status);
  tap.go_idle();
  fork
    tap.request_bist();
    begin
      @(tap.dr_updated);
      updated = $realtime;
    end
  join
  tap.read_bist_status(status);
endtask

// refused from three tck edges after rst_n falls, accepted once the release has crossed
task automatic judge_request(realtime updated, realtime core_fall, realtime core_release,
                             logic [BIST_STATUS_BITS-1:0] status, string what);
  bit accepted;
  logic [BIST_STATUS_BITS-1:0] final_status;
  accepted = status[2] || status[0];
  if (status[1] == accepted) begin
    violation($sformatf("%s: BIST status %h after the request is neither refused nor running", what, status));
  end
  if (updated < core_release && updated - core_fall >= 3 * TCK_PERIOD) begin
    requests_refused++;
    if (accepted) begin
      violation($sformatf("%s: BIST request at %0.1f ns accepted while the core is in reset (%0.1f to %0.1f ns)", what,
                          updated, core_fall, core_release));
    end
  end else if (updated > core_release + CORE_TO_TCK_NS) begin
    requests_accepted++;
    if (!accepted) begin
      violation($sformatf("%s: BIST request at %0.1f ns refused %0.1f ns after the core's release", what, updated,
                          updated - core_release));
    end
  end else begin
    requests_either++;
  end
  if ($test$plusargs("verbose")) begin
    $display("REVIEW %s: request %0.1f ns after the core's release, status %h", what, updated - core_release, status);
  end

  wait_bist_idle(final_status, what);
  if (accepted && final_status != 21'h1) begin
    violation($sformatf("%s: accepted BIST ended with status %h", what, final_status));
  end
endtask

task automatic earliest_bist_request(realtime core_release, string what);
  realtime updated;
  logic [BIST_STATUS_BITS-1:0] status;
  bist_request(updated, status);
  judge_request(updated, core_release - RESET_MIN_NS, core_release, status, what);
endtask

// trst_n alone against bus traffic
task automatic run_tap_alone();
  int trials;
  trials = trials_or(24);
  requests_refused = 0;
  requests_accepted = 0;
  requests_either = 0;
  begin_case();
  for (int k = 0; k < trials; k++) begin
    logic [63:0] captured;
    @(posedge tck);
    #(phase_offset(k, 2.3, TCK_PERIOD));
    trst_n = 1'b0;
    #(RESET_MIN_NS);
    trst_n = 1'b1;
    if (k % 4 == 3) begin
      earliest_bist_request(rst_rise, $sformatf("tap_alone trial %0d", k));
    end else begin
      tap.go_idle();
      tap.shift_data(32, 64'h0, captured);
      if (captured[31:0] != IDCODE_VALUE) begin
        violation($sformatf("tap_alone trial %0d: first shift after trst_n gave %h", k, captured[31:0]));
      end
    end
    #(200.0 + $urandom_range(300));
  end
  end_case("tap_alone", trials);
  $display("REVIEW tap_alone: %0d requests had to be accepted, %0d refused", requests_accepted, requests_refused);
endtask

// the earliest BIST request after trst_n, with rst_n released before or after it
task automatic run_tap_release();
  int trials;
  trials = trials_or(100);
  requests_refused = 0;
  requests_accepted = 0;
  requests_either = 0;
  begin_case();
  for (int k = 0; k < trials; k++) begin
    realtime core_fall;
    realtime core_release;
    realtime updated;
    logic [BIST_STATUS_BITS-1:0] status;
    @(posedge tck);
    #(phase_offset(k, 3.7, TCK_PERIOD));
    rst_n = 1'b0;
    trst_n = 1'b0;
    core_fall = $realtime;
    #(RESET_MIN_NS);
    trst_n = 1'b1;
    fork
      begin
        #(500.0 + k * (700.0 / trials));
        rst_n = 1'b1;
        core_release = $realtime;
      end
      bist_request(updated, status);
    join
    judge_request(updated, core_fall, core_release, status, $sformatf("tap_release trial %0d", k));
  end
  end_case("tap_release", trials);
  $display("REVIEW tap_release: %0d requests had to be refused, %0d accepted, %0d could go either way",
           requests_refused, requests_accepted, requests_either);
endtask

// rst_n falling around a BIST request, by default from 200 ns before to 300 ns after its Update-DR
task automatic run_tap_core_fall();
  int trials;
  int outcomes[4];
  int march_refused;
  real fall_from;
  real fall_span;
  trials = trials_or(122);
  if (!$value$plusargs("fall_from=%f", fall_from)) begin
    fall_from = -200.0;
  end
  if (!$value$plusargs("fall_span=%f", fall_span)) begin
    fall_span = 500.0;
  end
  outcomes = '{0, 0, 0, 0};
  march_refused = 0;
  clear_counts();
  for (int k = 0; k < trials; k++) begin
    realtime updated;
    realtime fell;
    logic [BIST_STATUS_BITS-1:0] status;
    string what;
    tap.go_idle();
    fork
      tap.request_bist();
      begin
        @(tap.dr_updated);
        updated = $realtime;
      end
      begin
        // Capture-DR, 200 ns before the Update-DR edge
        wait (dut.u_tap.state == 4'd3);
        #(200.0 + fall_from + k * (fall_span / trials));
        rst_n = 1'b0;
        fell = $realtime;
        #(RESET_MIN_NS);
        rst_n = 1'b1;
      end
    join
    wait_bist_idle(status, "tap_core_fall");
    what = $sformatf("tap_core_fall trial %0d: rst_n fell %0.1f ns after the request's Update-DR", k, fell - updated);
    if ($test$plusargs("verbose")) begin
      $display("REVIEW %s: BIST hold at %0.1f ns, March at %0.1f ns, status %h", what, bist_hold_rise - updated,
               bist_run_rise - updated, status);
    end
    if (bist_hold_rise > updated && bist_hold_rise < fell) begin
      // started, so stopped
      outcomes[0]++;
      if (status != 21'h0) begin
        if (bist_run_rise > updated && bist_run_rise < fell) begin
          march_refused++;
          $display("REVIEW %s: BIST stopped by rst_n in its March test (started %0.1f ns after the Update-DR) left status %h",
                   what, bist_run_rise - updated, status);
        end
        violation($sformatf("%s: BIST stopped by rst_n left status %h", what, status));
      end
    end else if (status[1]) begin
      outcomes[1]++;
    end else if (status[0]) begin
      outcomes[2]++;
      violation($sformatf("%s: the request was not refused, and its BIST ran after the core reset (status %h)", what,
                          status));
    end else begin
      // dropped by the core reset, which leaves refused clear since the TAP can't tell a started BIST
      outcomes[3]++;
    end
    if (status[0]) begin
      wait_core_ready_plain(what);
    end
  end
  $display("REVIEW tap_core_fall: %0d BISTs stopped by rst_n, %0d requests refused, %0d BISTs run after the reset, %0d requests dropped",
           outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
  $display("REVIEW tap_core_fall: %0d BISTs stopped in their March test with a status other than 0", march_refused);
  case_summary("tap_core_fall", trials);
endtask

task automatic wait_core_ready_plain(string what);
  int result;
  logic [31:0] data;
  int tries;
  tries = 0;
  do begin
    judged_transfer(1'b0, ADDR_ID, 32'h0, result, data);
    tries++;
  end while (result != RESULT_OKAY && tries < 100);
  check(result == RESULT_OKAY, {what, ": the bridge still answers ERROR"});
endtask

// BISTs against traffic, with hresetn during the hold or the closing core reset
task automatic run_bist_hold();
  int trials;
  trials = trials_or(6);
  begin_case();
  for (int k = 0; k < trials; k++) begin
    realtime updated;
    logic [BIST_STATUS_BITS-1:0] status;
    #(1000.0 + $urandom_range(2000));
    fork
      begin
        bist_request(updated, status);
        check(status[2] && !status[1], $sformatf("bist_hold trial %0d: status %h after the request", k, status));
        wait_bist_idle(status, "bist_hold");
        check(status == 21'h1, $sformatf("bist_hold trial %0d: BIST ended with status %h", k, status));
      end
      begin
        if (k % 3 == 1) begin
          @(posedge dut.bist_hold);
          #(2000.0 + $urandom_range(5000));
          hresetn = 1'b0;
          #(RESET_MIN_NS);
          hresetn = 1'b1;
        end else if (k % 3 == 2) begin
          @(posedge dut.core_soft_reset);
          #($urandom_range(300));
          hresetn = 1'b0;
          #(RESET_MIN_NS);
          hresetn = 1'b1;
        end
      end
    join
    $display("REVIEW bist_hold trial %0d: core reset of %0d clk edges", k, soft_reset_last);
  end
  end_case("bist_hold", trials);
endtask

// length of the core reset that closes a BIST
task automatic run_bist_reset_length();
  realtime updated;
  logic [BIST_STATUS_BITS-1:0] status;
  clear_counts();
  bist_request(updated, status);
  wait_bist_idle(status, "bist_reset_length");
  check(status == 21'h1, $sformatf("bist_reset_length: BIST ended with status %h", status));
  if (soft_reset_last != BIST_RESET_CYCLES) begin
    violation($sformatf("the core reset after BIST held %0d clk edges (%0.1f ns), the specification gives %0d cycles",
                        soft_reset_last, soft_reset_length, BIST_RESET_CYCLES));
  end
  wait_core_ready_plain("after BIST");
  case_summary("bist_reset_length", 1);
endtask
