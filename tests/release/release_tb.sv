`include "morwell_tb_pkg.sv"
`include "tb_ahb_master.sv"
`include "tb_tap_master.sv"

// RTL_NAMES runs the bench on the RTL
`ifdef RTL_NAMES
`define TAP_REQUEST dut.u_tap.bist_req
`define TAP_CORE_COPY dut.u_clock_reset.u_core_down_tck.q
`define BIST_RUNNING dut.u_bist_ctrl.bist_running
`else
`define TAP_REQUEST dut.\u_tap.bist_req
`define TAP_CORE_COPY dut.\u_clock_reset.u_core_down_tck.q
`define BIST_RUNNING dut.\u_bist_ctrl.bist_running
`endif

module release_tb;

  import morwell_tb_pkg::*;

  localparam real CLK_PERIOD = 6.9444;
  localparam real HCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real RESET_NS = 200.0;
  localparam real CLK_FIRST_RISE = 1.9;
  localparam real HCLK_FIRST_RISE = 9.0;
  localparam real TCK_FIRST_RISE = 24.0;

  // the specification's longest ERROR answer after all resets are released together
  localparam real ERROR_WINDOW_NS = 84.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #(CLK_FIRST_RISE);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    #(HCLK_FIRST_RISE);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  initial begin
    #(TCK_FIRST_RISE);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  longint unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        trst_n = 1'b0;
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

  realtime watchdog_ns = 2.0e6;

  initial begin
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        $fatal(1, "WATCHDOG FAIL run still going at %0.0f ns", $realtime);
      end
    end
  end

  string case_name;
  string case_text;
  int cases_run = 0;
  int misses = 0;

  // A miss is listed and the sweep goes on, so that one run names every failing point.
  task automatic miss(string text);
    misses++;
    $display("RELEASE FAIL %s: %s (at %0.1f ns)", case_text, text, $realtime);
  endtask

  // control outputs, from the first release on, at each edge of their own clock
  bit judge_outputs = 1'b0;
  int unknown_samples = 0;
  int unknown_before = 0;

  always @(posedge clk) begin
    if (judge_outputs && $isunknown({smp_ready, rpt_valid})) begin
      unknown_samples++;
    end
  end

  always @(posedge hclk) begin
    if (judge_outputs && $isunknown({hreadyout, hresp})) begin
      unknown_samples++;
    end
  end

  always @(posedge tck) begin
    if (judge_outputs && $isunknown(tdo)) begin
      unknown_samples++;
    end
  end

  task automatic start_case(string text);
    cases_run++;
    case_text = text;
  endtask

  // samples since the end of the case before are counted against this one
  task automatic end_case();
    if (unknown_samples != unknown_before) begin
      miss($sformatf("%0d samples of an unknown control output", unknown_samples - unknown_before));
    end
    unknown_before = unknown_samples;
  endtask

  function automatic real clk_phase(realtime t);
    real position;
    position = (t - CLK_FIRST_RISE) / CLK_PERIOD;
    return position - $floor(position);
  endfunction

  // The release comes offset after a rising edge of the given clock, at the first such edge after the given time
  // whose clk phase is within a small step of the one asked for. The remaining step is added to the offset, so
  // the phase of clk at the release is exact.
  function automatic realtime release_time(realtime after, realtime first_rise, realtime period, realtime offset,
                                           real phase);
    realtime rise;
    realtime best;
    real best_step;
    real step;
    rise = first_rise + period * $ceil((after - first_rise) / period);
    best = rise;
    best_step = CLK_PERIOD;
    for (int n = 0; n < 32; n++) begin
      step = phase - clk_phase(rise + n * period + offset);
      step = (step - $floor(step)) * CLK_PERIOD;
      if (step < best_step - 0.001) begin
        best_step = step;
        best = rise + n * period;
      end
    end
    return best + offset + best_step;
  endfunction

  // accepted address phases, in order, while a sequence runs
  bit record_addresses = 1'b0;
  realtime address_times[$];

  always @(posedge hclk) begin
    if (record_addresses && hresetn && hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1) begin
      address_times.push_back($realtime);
    end
  end

  // resets asserted at a falling edge of hclk
  task automatic assert_resets(bit core, bit bus, bit port);
    @(negedge hclk);
    if (core) rst_n = 1'b0;
    if (bus) hresetn = 1'b0;
    if (port) trst_n = 1'b0;
  endtask

  // bus case: register model
  logic [31:0] thresh_model;
  logic [31:0] recip_model;

  function automatic string op_text(ahb_op_t op);
    return $sformatf("%s of %h%s", op.write ? "write" : "read", op.addr,
                     op.write ? $sformatf(" with %h", op.wdata) : "");
  endfunction

  function automatic logic [31:0] model_value(logic [15:0] addr, logic [15:0] recip_addr);
    if (addr == ADDR_THRESH_MULT) begin
      return thresh_model;
    end else if (addr == recip_addr) begin
      return recip_model;
    end
    return id_value();
  endfunction

  task automatic check_after(string name, int result, logic [31:0] data, logic [31:0] expected);
    if (result != RESULT_OKAY || data !== expected) begin
      miss($sformatf("%s read after the sequence gave %s %h, expected OKAY %h", name, ahb.result_text(result), data,
                     expected));
    end
  endtask

  // Releases hresetn offset after an hclk edge and at a clk phase, and rst_n together with it or a little later,
  // and starts back-to-back transfers so that the first address phase is taken at the given hclk edge after the
  // release. Until the first OKAY every transfer may end with ERROR, and a write that ends with ERROR must not be
  // carried out. After the first OKAY, and from an address phase later than the ERROR window after the release of
  // rst_n, every transfer must end OKAY with its own result.
  task automatic bus_release(int index, real phase, realtime offset, realtime core_lag, int first_edge,
                             bit read_first);
    ahb_op_t ops[$];
    realtime release_at;
    logic [15:0] recip_addr;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] value_c;
    logic [31:0] data;
    int result;
    int waits;
    bit okay_seen;

    start_case($sformatf("bus phase %0.3f offset %0.2f ns rst_n %0.0f ns later, edge %0d, %s first", phase, offset,
                         core_lag, first_edge, read_first ? "read" : "write"));
    recip_addr = ADDR_RECIP + 16'(4 * (index % 8));
    value_a = 32'(12'h300 + 12'(2 * index));
    value_b = 32'(16'h5000 + 16'(index));
    value_c = 32'(12'h301 + 12'(2 * index));

    assert_resets(1'b1, 1'b1, 1'b0);
    release_at = release_time($realtime + RESET_NS + 1.0, HCLK_FIRST_RISE, HCLK_PERIOD, offset, phase);
    #(release_at - $realtime);
    hresetn = 1'b1;
    fork
      begin
        #(core_lag);
        rst_n = 1'b1;
      end
    join_none
    thresh_model = 32'h0A0;
    recip_model = 32'h0;

    if (read_first) begin
      ops.push_back('{1'b0, ADDR_ID, 32'h0, 3'd2, HTRANS_NONSEQ, 32'h0, RESULT_NONE, 0});
    end
    ops.push_back('{1'b1, ADDR_THRESH_MULT, value_a, 3'd2, HTRANS_NONSEQ, 32'h0, RESULT_NONE, 0});
    ops.push_back('{1'b0, ADDR_THRESH_MULT, 32'h0, 3'd2, HTRANS_NONSEQ, 32'h0, RESULT_NONE, 0});
    ops.push_back('{1'b1, recip_addr, value_b, 3'd2, HTRANS_NONSEQ, 32'h0, RESULT_NONE, 0});
    ops.push_back('{1'b0, ADDR_ID, 32'h0, 3'd2, HTRANS_NONSEQ, 32'h0, RESULT_NONE, 0});
    ops.push_back('{1'b0, recip_addr, 32'h0, 3'd2, HTRANS_NONSEQ, 32'h0, RESULT_NONE, 0});
    ops.push_back('{1'b1, ADDR_THRESH_MULT, value_c, 3'd2, HTRANS_NONSEQ, 32'h0, RESULT_NONE, 0});
    ops.push_back('{1'b0, ADDR_THRESH_MULT, 32'h0, 3'd2, HTRANS_NONSEQ, 32'h0, RESULT_NONE, 0});

    // the run task presents its first address phase at the next falling edge of hclk
    repeat (first_edge - 1) begin
      @(posedge hclk);
    end
    address_times.delete();
    record_addresses = 1'b1;
    ahb.run(ops);
    record_addresses = 1'b0;

    if (address_times.size() != ops.size()) begin
      miss($sformatf("%0d address phases taken for %0d transfers", address_times.size(), ops.size()));
      end_case();
      return;
    end
    if (address_times[0] - release_at > HCLK_PERIOD * first_edge ||
        address_times[0] - release_at < HCLK_PERIOD * (first_edge - 1)) begin
      miss($sformatf("first address phase taken %0.1f ns after the release", address_times[0] - release_at));
    end

    okay_seen = 1'b0;
    foreach (ops[i]) begin
      string what;
      what = $sformatf("transfer %0d (%s, address phase %0.1f ns after the release)", i, op_text(ops[i]),
                       address_times[i] - release_at);
      if (ops[i].result == RESULT_ERROR) begin
        if (okay_seen) begin
          miss({what, " ended with ERROR after an earlier transfer ended OKAY"});
        end else if (address_times[i] - release_at - core_lag > ERROR_WINDOW_NS) begin
          miss($sformatf("%s ended with ERROR, later than %0.0f ns after the release", what, ERROR_WINDOW_NS));
        end
      end else if (ops[i].result == RESULT_OKAY) begin
        okay_seen = 1'b1;
        if (ops[i].write) begin
          if (ops[i].addr == ADDR_THRESH_MULT) begin
            thresh_model = ops[i].wdata & 32'hFFF;
          end else begin
            recip_model = ops[i].wdata & 32'hFFFF;
          end
        end else if (ops[i].rdata !== model_value(ops[i].addr, recip_addr)) begin
          miss($sformatf("%s ended OKAY %h, expected %h", what, ops[i].rdata, model_value(ops[i].addr, recip_addr)));
        end
      end else begin
        miss($sformatf("%s ended with %s", what, ahb.result_text(ops[i].result)));
      end
    end

    // the registers as the answered transfers left them
    repeat (8) begin
      @(posedge hclk);
    end
    ahb.transfer(1'b0, ADDR_THRESH_MULT, 32'h0, 3'd2, data, result, waits);
    check_after("THRESH_MULT", result, data, thresh_model);
    ahb.transfer(1'b0, recip_addr, 32'h0, 3'd2, data, result, waits);
    check_after("RECIP", result, data, recip_model);
    ahb.transfer(1'b0, ADDR_ID, 32'h0, 3'd2, data, result, waits);
    check_after("ID", result, data, id_value());
    end_case();
    if ($test$plusargs("verbose")) begin
      foreach (ops[i]) begin
        $display("RELEASE %s: transfer %0d %s at %0.1f ns ended %s %h", case_text, i, op_text(ops[i]),
                 address_times[i] - release_at, ahb.result_text(ops[i].result), ops[i].rdata);
      end
    end
  endtask

  // tap case: the request's edge, the core's reset and the BIST starts
  bit watch_request = 1'b0;
  realtime request_at;
  bit core_down_at_request;
  realtime core_up_since;
  int bist_starts = 0;
  int requests_in_reset = 0;

  always @(posedge dut.u_part0.rst_n) begin
    core_up_since = $realtime;
  end

  always @(posedge `BIST_RUNNING) begin
    bist_starts++;
  end

  // no request may stand at the clk half while the core is in reset
  always @(posedge clk) begin
    if (case_name == "tap" && dut.u_part0.rst_n === 1'b0 && `TAP_REQUEST !== 1'b0) begin
      requests_in_reset++;
    end
  end

  // Asserts rst_n alone at a number of tck periods into a BIST request, from after its update edge to before
  // it, and releases it after the minimum length. No BIST may start after the core's release. A request
  // whose update edge comes once the core's reset state has reached tck, three tck edges after rst_n falls,
  // must be refused; one that is still in its handshake then is dropped with refused clear.
  task automatic tap_core_reset(real phase, int core_at);
    realtime start_at;
    realtime core_assert;
    realtime core_release;
    logic [BIST_STATUS_BITS-1:0] status;
    int starts_at_release;

    start_case($sformatf("tap phase %0.3f rst_n asserted %0d tck periods into the request", phase, core_at));
    assert_resets(1'b1, 1'b0, 1'b1);
    start_at = release_time($realtime + RESET_NS + 1.0, TCK_FIRST_RISE, TCK_PERIOD, 1.25, phase);
    #(start_at - $realtime);
    trst_n = 1'b1;
    rst_n = 1'b1;
    tap.go_idle();
    repeat (8) begin
      @(posedge tck);
    end
    request_at = 0.0;
    core_assert = $realtime + 1.0 + core_at * TCK_PERIOD;
    core_release = core_assert + RESET_NS;
    starts_at_release = -1;
    fork
      begin
        #(core_assert - $realtime);
        rst_n = 1'b0;
        #(core_release - $realtime);
        starts_at_release = bist_starts;
        rst_n = 1'b1;
      end
      begin
        watch_request = 1'b1;
        tap.request_bist();
      end
    join
    repeat (400) begin
      @(posedge clk);
    end
    tap.read_bist_status(status);

    if (request_at < core_release && bist_starts != starts_at_release) begin
      miss($sformatf("request %0.1f ns after rst_n fell: %0d BIST starts after the core's release, status %b",
                     request_at - core_assert, bist_starts - starts_at_release, status[2:0]));
    end else if (request_at > core_assert + 3.0 * TCK_PERIOD && request_at < core_release && status[1] !== 1'b1) begin
      miss($sformatf("request %0.1f ns after rst_n fell: not refused, status %b", request_at - core_assert,
                     status[2:0]));
    end
    end_case();
    if ($test$plusargs("verbose")) begin
      $display("RELEASE %s: request %0.1f ns after rst_n fell, status %b, %0d BIST starts after the release",
               case_text, request_at - core_assert, status[2:0], bist_starts - starts_at_release);
    end
  endtask

  initial begin
    forever begin
      @(tap.dr_updated);
      if (watch_request) begin
        request_at = $realtime;
        core_down_at_request = dut.u_part0.rst_n !== 1'b1;
        watch_request = 1'b0;
      end
    end
  end

  // Releases trst_n offset after a tck edge at a clk phase, and rst_n the given number of tck periods later
  // (earlier where negative), and starts a BIST request through the TAP at once. A request whose update edge
  // meets the core in reset must be refused and start nothing. One that comes after the core has been up for
  // three tck edges must be taken by the BIST controller. Between the two, either outcome is allowed, as long
  // as the status agrees with what happened.
  task automatic tap_release(real phase, int core_after);
    realtime port_release;
    realtime core_release;
    realtime reset_start;
    logic [BIST_STATUS_BITS-1:0] status;
    int starts_before;
    int requests_before;
    bit refused;
    bit started;

    start_case($sformatf("tap phase %0.3f rst_n %0d tck periods after trst_n", phase, core_after));

    assert_resets(1'b1, 1'b0, 1'b1);
    reset_start = $realtime;
    port_release = release_time(reset_start + RESET_NS + 1.0 + (core_after < 0 ? -core_after * TCK_PERIOD : 0.0),
                                TCK_FIRST_RISE, TCK_PERIOD, 1.25, phase);
    core_release = port_release + core_after * TCK_PERIOD;
    starts_before = bist_starts;
    requests_before = requests_in_reset;
    request_at = 0.0;

    fork
      begin
        #(core_release - $realtime);
        rst_n = 1'b1;
      end
      begin
        #(port_release - $realtime);
        trst_n = 1'b1;
        tap.go_idle();
        watch_request = 1'b1;
        tap.request_bist();
        tap.read_bist_status(status);
      end
    join

    // the BIST controller takes a request within a few clk cycles
    repeat (64) begin
      @(posedge clk);
    end
    refused = status[1] === 1'b1;
    started = bist_starts != starts_before;

    if ($isunknown(status[2:0])) begin
      miss($sformatf("BIST status %b", status));
    end else if (request_at == 0.0) begin
      miss("no update of the BIST request seen");
    end else if (core_down_at_request) begin
      if (!refused || started) begin
        miss($sformatf("request %0.1f ns after trst_n, core in reset: %s, %0d BIST starts",
                       request_at - port_release, refused ? "refused" : "taken", bist_starts - starts_before));
      end
    end else if (request_at - core_up_since > 3.0 * TCK_PERIOD + 3.0 * CLK_PERIOD) begin
      if (refused || !started) begin
        miss($sformatf("request %0.1f ns after the core came up: %s, %0d BIST starts",
                       request_at - core_up_since, refused ? "refused" : "taken", bist_starts - starts_before));
      end
    end else if (refused == started) begin
      miss($sformatf("request %0.1f ns after the core came up: %s, but %0d BIST starts",
                     request_at - core_up_since, refused ? "refused" : "taken", bist_starts - starts_before));
    end
    if (requests_in_reset != requests_before) begin
      miss($sformatf("BIST request high at the clk half in %0d clk cycles of core reset",
                     requests_in_reset - requests_before));
    end
    end_case();
    if ($test$plusargs("verbose")) begin
      $display("RELEASE %s: request %0.1f ns after trst_n, core %s, %s, %0d BIST starts", case_text,
               request_at - port_release, core_down_at_request ? "in reset" : "up", refused ? "refused" : "taken",
               bist_starts - starts_before);
    end
  endtask

  initial begin
    logic [31:0] data;
    int result;
    int waits;
    int phases;
    int phase_first;
    int phase_last;
    int index;
    realtime offsets[$];
    realtime lags[$];

    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "RELEASE FAIL no +case given");
    end
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 8;
    end
    if (!$value$plusargs("phase=%d", phase_first)) begin
      phase_first = 0;
      phase_last = phases - 1;
    end else begin
      phase_last = phase_first;
    end

    // every reset from time 0, then the ports come up as after power-up
    #(RESET_NS + 10.0);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    ahb.armed = 1'b1;
    tap.armed = 1'b1;
    judge_outputs = 1'b1;
    repeat (40) begin
      @(posedge clk);
    end

    // A TAP whose copy of the core's state reads the core as up whatever it is. The copy carries the state
    // inverted, so 1 is up.
    if ($test$plusargs("tap_fault")) begin
      force `TAP_CORE_COPY = 1'b1;
      $display("RELEASE fault: the TAP's copy of the core's state held at 1, core up");
    end

    case (case_name)
      "id": begin
        start_case("id after a release of all resets");
        ahb.transfer(1'b0, ADDR_ID, 32'h0, 3'd2, data, result, waits);
        if (result != RESULT_OKAY || data !== id_value()) begin
          miss($sformatf("ID read gave %s %h, expected OKAY %h", ahb.result_text(result), data, id_value()));
        end else begin
          $display("RELEASE ID %h, metal revision %0d", data, data[7:0]);
        end
        end_case();
      end

      "bus": begin
        offsets = '{1.25, 3.75, 6.25, 8.75};
        lags = '{0.0, 10.0};
        index = 0;
        for (int p = phase_first; p <= phase_last; p++) begin
          foreach (offsets[o]) begin
            foreach (lags[l]) begin
              for (int edge_index = 1; edge_index <= 8; edge_index++) begin
                for (int read_first = 0; read_first < 2; read_first++) begin
                  bus_release(index, (p + 0.5) / phases, offsets[o], lags[l], edge_index, read_first);
                  index++;
                end
              end
            end
          end
        end
      end

      "tap": begin
        for (int p = phase_first; p <= phase_last; p++) begin
          for (int after = -2; after <= 22; after++) begin
            tap_release((p + 0.5) / phases, after);
          end
        end
      end

      "tap_core_reset": begin
        for (int p = phase_first; p <= phase_last; p++) begin
          for (int at = 9; at <= 19; at++) begin
            tap_core_reset((p + 0.5) / phases, at);
          end
        end
      end

      default: $fatal(1, "RELEASE FAIL unknown case %s", case_name);
    endcase

    if (misses > 0) begin
      $display("RELEASE FAIL %s: %0d misses in %0d cases", case_name, misses, cases_run);
      $fatal(1, "RELEASE FAIL %s", case_name);
    end
    $display("RELEASE PASS %s: %0d cases, %0d BIST starts, %0d clk cycles", case_name, cases_run, bist_starts, cycle);
    $finish;
  end

endmodule
