module review_tb;

  import morwell_tb_pkg::*;

  localparam real CLK_PERIOD = 6.9444;
  localparam real HCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real RESET_MIN_NS = 200.0;

  // bounds after a release: three clk edges and three hclk or tck edges
  localparam real CORE_TO_HCLK_NS = 84.0;
  localparam real CORE_TO_TCK_NS = 174.0;

  // errors after hresetn alone are counted apart
  localparam real BUS_TO_HCLK_NS = 60.0;

  // scratch registers, the long one waits for a period end
  localparam logic [15:0] ADDR_PLAIN = ADDR_THRESH_MULT;
  localparam logic [31:0] PLAIN_RESET = 32'h0A0;
  localparam logic [15:0] ADDR_LONG = ADDR_RECIP + 16'd8;
  localparam logic [31:0] LONG_RESET = 32'h0;

  // clocks at random phases
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  real clk_phase;
  real hclk_phase;
  real tck_phase;

  initial begin
    clk_phase = $urandom_range(6944) / 1000.0;
    hclk_phase = $urandom_range(19999) / 1000.0;
    tck_phase = $urandom_range(49999) / 1000.0;
    $display("REVIEW clock phases clk %0.3f hclk %0.3f tck %0.3f ns", clk_phase, hclk_phase, tck_phase);
    #(clk_phase);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    #0.001;
    #(hclk_phase);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  initial begin
    #0.001;
    #(tck_phase);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // every reset is asserted from time 0, before any clock edge
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 20'h0;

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
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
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

  // noise samples in sets of eight
  bit samples_on = 1'b0;
  logic [4:0] sample_sequence = 5'h0;
  logic [2:0] sample_hydrophone = 3'h0;

  always @(posedge clk) begin
    if (smp_valid && smp_ready) begin
      sample_hydrophone <= sample_hydrophone + 3'd1;
      if (sample_hydrophone == 3'd7) begin
        sample_sequence <= sample_sequence + 5'd1;
      end
    end
  end

  always @(negedge clk) begin
    smp_valid <= samples_on;
    smp_data <= {sample_sequence, sample_hydrophone, 24'($urandom)};
  end

  // start state
  initial begin
    #0.5;
    $display("REVIEW start state: bridge cstate %b ack %b, hclk copies %b %b, response data %h", dut.u_ahb_bridge.cstate,
             dut.u_ahb_bridge.ack, dut.core_down_hclk, dut.core_busy_hclk, dut.u_ahb_bridge.resp_rdata);
  end

  // watchdog
  realtime watchdog_ns = 2.0e7;

  initial begin
    forever begin
      #(50000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
        $finish;
      end
    end
  end

  // violations by kind, the first few of each printed
  localparam int KIND_OUTCOME = 0;
  localparam int KIND_COPY = 1;
  localparam int KIND_CROSSING = 2;
  localparam int KIND_READ = 3;
  localparam int KIND_RESET = 4;

  int violations = 0;
  int kind_count[5] = '{0, 0, 0, 0, 0};

  function automatic void violation(string reason, int kind = KIND_OUTCOME);
    violations++;
    kind_count[kind]++;
    if (kind_count[kind] <= 8) begin
      $display("REVIEW VIOLATION %s (at %0.1f ns)", reason, $realtime);
    end
  endfunction

  // read registers of the history and replica macros in every partition
`define REVIEW_READ_CHECKS(part) \
  review_read_check #(.WIDTH(32), .NAME(`"part history a`")) part``_history_a ( \
    .clk       (dut.part.u_history.u_macro_a.clk), \
    .pending   (dut.part.u_history.u_macro_a.rd_pending), \
    .bist_read (dut.part.u_history.u_macro_a.bist_en && dut.part.u_history.u_macro_a.bist_ren), \
    .dout      (dut.part.u_history.u_macro_a.a_dout), \
    .data      (dut.part.u_history.u_macro_a.rd_data) \
  ); \
  review_read_check #(.WIDTH(32), .NAME(`"part history b`")) part``_history_b ( \
    .clk       (dut.part.u_history.u_macro_b.clk), \
    .pending   (dut.part.u_history.u_macro_b.rd_pending), \
    .bist_read (dut.part.u_history.u_macro_b.bist_en && dut.part.u_history.u_macro_b.bist_ren), \
    .dout      (dut.part.u_history.u_macro_b.a_dout), \
    .data      (dut.part.u_history.u_macro_b.rd_data) \
  ); \
  review_read_check #(.WIDTH(64), .NAME(`"part replica`")) part``_replica ( \
    .clk       (dut.part.u_replica.clk), \
    .pending   (dut.part.u_replica.rd_pending), \
    .bist_read (dut.part.u_replica.bist_en && dut.part.u_replica.bist_ren), \
    .dout      (dut.part.u_replica.dout), \
    .data      (dut.part.u_replica.rdata) \
  );

  `REVIEW_READ_CHECKS(u_part0)
  `REVIEW_READ_CHECKS(u_part1)
  `REVIEW_READ_CHECKS(u_part2)
  `REVIEW_READ_CHECKS(u_part3)

  // read register mismatches join the violations once, at each case's summary
  int read_mismatches_counted = 0;

  function automatic void collect_reads();
    int mismatches;
    longint unsigned reads;
    longint unsigned bist_reads;
    longint unsigned holds;
    mismatches = u_part0_history_a.mismatches + u_part0_history_b.mismatches + u_part0_replica.mismatches
               + u_part1_history_a.mismatches + u_part1_history_b.mismatches + u_part1_replica.mismatches
               + u_part2_history_a.mismatches + u_part2_history_b.mismatches + u_part2_replica.mismatches
               + u_part3_history_a.mismatches + u_part3_history_b.mismatches + u_part3_replica.mismatches;
    reads = u_part0_history_a.reads + u_part0_history_b.reads + u_part0_replica.reads
          + u_part1_history_a.reads + u_part1_history_b.reads + u_part1_replica.reads
          + u_part2_history_a.reads + u_part2_history_b.reads + u_part2_replica.reads
          + u_part3_history_a.reads + u_part3_history_b.reads + u_part3_replica.reads;
    bist_reads = u_part0_history_a.bist_reads + u_part0_history_b.bist_reads + u_part0_replica.bist_reads
               + u_part1_history_a.bist_reads + u_part1_history_b.bist_reads + u_part1_replica.bist_reads
               + u_part2_history_a.bist_reads + u_part2_history_b.bist_reads + u_part2_replica.bist_reads
               + u_part3_history_a.bist_reads + u_part3_history_b.bist_reads + u_part3_replica.bist_reads;
    holds = u_part0_history_a.holds + u_part0_history_b.holds + u_part0_replica.holds
          + u_part1_history_a.holds + u_part1_history_b.holds + u_part1_replica.holds
          + u_part2_history_a.holds + u_part2_history_b.holds + u_part2_replica.holds
          + u_part3_history_a.holds + u_part3_history_b.holds + u_part3_replica.holds;
    if (mismatches > read_mismatches_counted) begin
      violation($sformatf("%0d read register values differ from the enable multiplexer's", mismatches - read_mismatches_counted),
                KIND_READ);
      violations += mismatches - read_mismatches_counted - 1;
      kind_count[KIND_READ] += mismatches - read_mismatches_counted - 1;
      read_mismatches_counted = mismatches;
    end
    $display("REVIEW read registers: %0d reads checked (%0d of them BIST reads) and %0d held edges in 12 wrappers, %0d mismatches",
             reads, bist_reads, holds, mismatches);
  endfunction

  // windows in which an ERROR has a cause
  typedef enum int {
    CAUSE_CORE,
    CAUSE_BIST,
    CAUSE_BUS
  } cause_t;

  realtime window_start[$];
  realtime window_end[$];
  cause_t window_cause[$];
  int core_window = -1;
  int bist_window = -1;
  int bus_window = -1;

  function automatic int open_window(cause_t cause);
    window_start.push_back($realtime);
    window_end.push_back(1.0e18);
    window_cause.push_back(cause);
    return window_start.size() - 1;
  endfunction

  always @(negedge rst_n) begin
    core_window = open_window(CAUSE_CORE);
  end

  always @(posedge rst_n) begin
    if (core_window >= 0) begin
      window_end[core_window] = $realtime + CORE_TO_HCLK_NS;
    end
  end

  always @(posedge dut.bist_hold) begin
    bist_window = open_window(CAUSE_BIST);
  end

  always @(negedge dut.bist_hold) begin
    if (bist_window >= 0) begin
      window_end[bist_window] = $realtime + CORE_TO_HCLK_NS;
    end
  end

  always @(negedge hresetn) begin
    bus_window = open_window(CAUSE_BUS);
  end

  always @(posedge hresetn) begin
    if (bus_window >= 0) begin
      window_end[bus_window] = $realtime + BUS_TO_HCLK_NS;
    end
  end

  // 0 without a cause, 1 for hresetn alone, 2 for the core or BIST
  function automatic int error_cause(realtime from, realtime till);
    int found;
    found = 0;
    foreach (window_start[i]) begin
      if (window_start[i] <= till && window_end[i] >= from) begin
        if (window_cause[i] == CAUSE_BUS) begin
          found = (found == 0) ? 1 : found;
        end else begin
          found = 2;
        end
      end
    end
    return found;
  endfunction

  // values each scratch register may hold
  logic [31:0] plain_allowed[$];
  logic [31:0] long_allowed[$];
  int core_resets = 0;

  always @(negedge dut.core_rst_n) begin
    core_resets++;
    plain_allowed = '{PLAIN_RESET};
    long_allowed = '{LONG_RESET};
  end

  // address phase of the transfer in flight, and how long the core had been in reset or in a BIST by then
  realtime address_time = 0.0;
  bit address_quiet = 1'b0;
  realtime address_core_down = -1.0;
  realtime address_bist = -1.0;
  realtime core_fall_time = 0.0;
  realtime bist_start_time = 0.0;

  always @(negedge rst_n) core_fall_time = $realtime;
  always @(posedge dut.bist_hold) bist_start_time = $realtime;

  always @(posedge hclk) begin
    if (hresetn && hsel && htrans[1] && hready) begin
      address_time = $realtime;
      address_quiet = rst_n && trst_n && !dut.bist_hold;
      address_core_down = rst_n ? -1.0 : $realtime - core_fall_time;
      address_bist = (dut.bist_hold === 1'b1) ? $realtime - bist_start_time : -1.0;
    end
  end

  // last release, and assertions so far
  realtime last_release = 0.0;
  int reset_events = 0;

  always @(negedge rst_n or negedge hresetn or negedge trst_n or posedge dut.bist_hold) begin
    reset_events++;
  end

  always @(posedge rst_n or posedge hresetn or posedge trst_n or negedge dut.bist_hold) begin
    last_release = $realtime;
  end

  // crossing times
  realtime rst_fall = 0.0;
  realtime rst_rise = 0.0;
  realtime hresetn_fall = 0.0;
  realtime hresetn_rise = 0.0;
  realtime trst_fall = 0.0;
  realtime trst_rise = 0.0;
  realtime soft_reset_end = 0.0;
  int edges_since_rst_rise = 0;
  realtime worst_down_hclk = 0.0;
  realtime worst_up_hclk = 0.0;
  realtime worst_down_tck = 0.0;
  realtime worst_up_tck = 0.0;
  realtime worst_bus_clk = 0.0;
  realtime worst_port_clk = 0.0;

  always @(negedge rst_n) rst_fall = $realtime;
  always @(negedge hresetn) hresetn_fall = $realtime;
  always @(negedge trst_n) trst_fall = $realtime;
  always @(posedge hresetn) hresetn_rise = $realtime;
  always @(posedge trst_n) trst_rise = $realtime;
  always @(negedge dut.core_soft_reset) soft_reset_end = $realtime;

  function automatic realtime latest(realtime a, realtime b, realtime c);
    realtime value;
    value = (a > b) ? a : b;
    return (value > c) ? value : c;
  endfunction

  always @(posedge rst_n) begin
    rst_rise = $realtime;
    edges_since_rst_rise = 0;
  end

  always @(posedge clk) begin
    edges_since_rst_rise++;
  end

  function automatic void crossing(string what, realtime taken, realtime limit, ref realtime worst);
    if (taken > worst) begin
      worst = taken;
    end
    if (taken > limit) begin
      violation($sformatf("%s took %0.1f ns, more than %0.1f ns", what, taken, limit), KIND_CROSSING);
    end
  endfunction

  always @(posedge dut.port_rst_n) begin
    if (rst_rise > 0.0 && edges_since_rst_rise != 2) begin
      violation($sformatf("the core left reset on clk edge %0d after rst_n rose", edges_since_rst_rise), KIND_CROSSING);
    end
  end

  always @(posedge dut.core_down_hclk) begin
    if (!rst_n && hresetn && hresetn_rise < rst_fall) begin
      crossing("rst_n into hclk", $realtime - rst_fall, 3 * HCLK_PERIOD, worst_down_hclk);
    end
  end

  always @(negedge dut.core_down_hclk) begin
    if (rst_rise > 0.0 && hresetn) begin
      crossing("the core's release into hclk", $realtime - latest(rst_rise, hresetn_rise, soft_reset_end),
               CORE_TO_HCLK_NS, worst_up_hclk);
    end
  end

  always @(posedge dut.core_down_tck) begin
    if (!rst_n && trst_n && trst_rise < rst_fall) begin
      crossing("rst_n into tck", $realtime - rst_fall, 3 * TCK_PERIOD, worst_down_tck);
    end
  end

  always @(negedge dut.core_down_tck) begin
    if (rst_rise > 0.0 && trst_n) begin
      crossing("the core's release into tck", $realtime - latest(rst_rise, trst_rise, soft_reset_end),
               CORE_TO_TCK_NS, worst_up_tck);
    end
  end

  // copies of the core's state in hclk and tck
  realtime core_down_since = 0.0;
  realtime core_busy_since = 0.0;

  always @(posedge dut.u_clock_reset.core_down) core_down_since = $realtime;
  always @(posedge dut.u_clock_reset.core_busy) core_busy_since = $realtime;

  always @(posedge hclk) begin
    if (hresetn && dut.u_clock_reset.core_down === 1'b1 && $realtime - core_down_since > 3 * HCLK_PERIOD
        && dut.core_down_hclk !== 1'b1) begin
      violation($sformatf("the hclk copy reads the core as up, which has been down since %0.1f ns", core_down_since), KIND_COPY);
    end
    if (hresetn && dut.u_clock_reset.core_busy === 1'b1 && $realtime - core_busy_since > 3 * HCLK_PERIOD
        && dut.core_busy_hclk !== 1'b1 && dut.core_down_hclk !== 1'b1) begin
      violation($sformatf("the hclk copies read the core as up and free, which has been busy since %0.1f ns",
                          core_busy_since), KIND_COPY);
    end
  end

  always @(posedge tck) begin
    if (trst_n && dut.u_clock_reset.core_down === 1'b1 && $realtime - core_down_since > 3 * TCK_PERIOD
        && dut.core_down_tck !== 1'b1) begin
      violation($sformatf("the tck copy reads the core as up, which has been down since %0.1f ns", core_down_since), KIND_COPY);
    end
  end

  always @(negedge dut.hclk_up_clk) begin
    if (!hresetn && dut.core_rst_n) begin
      crossing("hresetn into clk", $realtime - hresetn_fall, 3 * CLK_PERIOD, worst_bus_clk);
    end
  end

  always @(negedge dut.tck_up_clk) begin
    if (!trst_n && dut.port_rst_n) begin
      crossing("trst_n into clk", $realtime - trst_fall, 3 * CLK_PERIOD, worst_port_clk);
    end
  end


  function automatic bit contains(logic [31:0] list[$], logic [31:0] value);
    foreach (list[i]) begin
      if (list[i] === value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string list_text(logic [31:0] list[$]);
    string text;
    text = "";
    foreach (list[i]) begin
      text = {text, (i == 0) ? "" : " or ", $sformatf("%h", list[i])};
    end
    return text;
  endfunction

  // outcome counts
  int okay_count = 0;
  int error_count = 0;
  int bus_only_errors = 0;
  int aborted_count = 0;
  realtime latest_error_after_release = 0.0;

  function automatic void clear_counts();
    okay_count = 0;
    error_count = 0;
    bus_only_errors = 0;
    aborted_count = 0;
    latest_error_after_release = 0.0;
  endfunction

  // one judged transfer
  task automatic judged_transfer(bit write, logic [15:0] addr, logic [31:0] wdata, output int result,
                                 output logic [31:0] rdata);
    int resets_before;
    int events_before;
    int waits;
    realtime called;
    realtime taken;
    logic [31:0] prior[$];
    bit long;
    string what;
    realtime core_down_before;
    realtime bist_before;

    long = (addr == ADDR_LONG);
    prior = long ? long_allowed : plain_allowed;
    resets_before = core_resets;
    events_before = reset_events;
    called = $realtime;
    ahb.transfer(write, addr, wdata, 3'd2, rdata, result, waits);
    taken = (address_time >= called) ? address_time : $realtime;
    core_down_before = (address_time >= called) ? address_core_down : -1.0;
    bist_before = (address_time >= called) ? address_bist : -1.0;
    what = $sformatf("%s of %h (address phase %0.1f ns, %0d waits)", write ? $sformatf("write %h", wdata) : "read",
                     addr, taken, waits);

    // The core's reset reaches hclk within three hclk edges and a BIST start within three more, so a transfer whose
    // address phase comes later in either must end ERROR, or be abandoned by hresetn.
    if (result == RESULT_OKAY && core_down_before > 3 * HCLK_PERIOD) begin
      violation($sformatf("%s ended OKAY with its address phase %0.1f ns into a core reset", what, core_down_before),
                KIND_RESET);
    end
    if (result == RESULT_OKAY && bist_before > 3 * HCLK_PERIOD) begin
      violation($sformatf("%s ended OKAY with its address phase %0.1f ns after the BIST start", what, bist_before),
                KIND_RESET);
    end

    case (result)
      RESULT_OKAY: begin
        okay_count++;
        if (addr == ADDR_ID) begin
          if (rdata !== id_value()) begin
            violation($sformatf("%s ended OKAY %h, not the ID", what, rdata));
          end
        end else if (write) begin
          // an OKAY across a core reset had its access before the reset, which cleared it
          if (core_resets == resets_before) begin
            if (long) long_allowed = '{wdata};
            else plain_allowed = '{wdata};
          end
        end else if (core_resets == resets_before) begin
          if (!contains(prior, rdata) && !contains(long ? long_allowed : plain_allowed, rdata)) begin
            violation($sformatf("%s ended OKAY %h, expected %s", what, rdata, list_text(prior)));
          end
          if (long) long_allowed = '{rdata};
          else plain_allowed = '{rdata};
        end else begin
          prior.push_back(long ? LONG_RESET : PLAIN_RESET);
          if (!contains(prior, rdata)) begin
            violation($sformatf("%s across a core reset ended OKAY %h, expected %s", what, rdata,
                                list_text(prior)));
          end
        end
      end

      RESULT_ERROR: begin
        int cause;
        error_count++;
        cause = error_cause(taken, $realtime);
        if (cause == 0) begin
          violation($sformatf("%s ended ERROR without a cause", what));
        end else if (cause == 1) begin
          bus_only_errors++;
        end
        if (address_quiet && reset_events == events_before && taken > last_release && taken - last_release > latest_error_after_release) begin
          latest_error_after_release = taken - last_release;
        end
      end

      // a write abandoned by hresetn may or may not have been carried out
      RESULT_ABORTED: begin
        aborted_count++;
        if (write) begin
          if (long) long_allowed.push_back(wdata);
          else plain_allowed.push_back(wdata);
        end
      end

      default: violation($sformatf("%s ended without a result", what));
    endcase

    if ($test$plusargs("verbose")) begin
      $display("REVIEW %0.1f %s: %s %h", $realtime, what, ahb.result_text(result), rdata);
    end
  endtask

  // back-to-back traffic
  bit traffic_stop = 1'b0;
  bit traffic_running = 1'b0;
  bit traffic_long = 1'b0;
  int write_serial = 0;
  event traffic_finished;

  task automatic traffic();
    int result;
    logic [31:0] data;
    traffic_running = 1'b1;
    while (!traffic_stop) begin
      for (int op = 0; op < (traffic_long ? 5 : 3) && !traffic_stop; op++) begin
        if (!hresetn) begin
          @(posedge hresetn);
        end
        case (op)
          0: begin
            write_serial++;
            judged_transfer(1'b1, ADDR_PLAIN, 32'h100 + (write_serial % 32'hE00), result, data);
          end
          1: judged_transfer(1'b0, ADDR_PLAIN, 32'h0, result, data);
          2: judged_transfer(1'b0, ADDR_ID, 32'h0, result, data);
          3: begin
            write_serial++;
            judged_transfer(1'b1, ADDR_LONG, 32'h1000 + (write_serial % 32'hE000), result, data);
          end
          default: judged_transfer(1'b0, ADDR_LONG, 32'h0, result, data);
        endcase
      end
    end
    traffic_running = 1'b0;
    -> traffic_finished;
  endtask

  task automatic start_traffic(bit long);
    traffic_stop = 1'b0;
    traffic_long = long;
    fork
      traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (traffic_running) begin
      @(traffic_finished);
    end
  endtask

  // final reads
  task automatic settle(string what);
    int result;
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      judged_transfer(1'b0, ADDR_PLAIN, 32'h0, result, data);
      tries++;
    end while (result != RESULT_OKAY && tries < 100);
    check(result == RESULT_OKAY, {what, ": the bridge still answers ERROR"});
    judged_transfer(1'b0, ADDR_LONG, 32'h0, result, data);
    check(result == RESULT_OKAY, {what, ": the long register answers ERROR"});
  endtask

  function automatic void case_summary(string name, int trials);
    collect_reads();
    $display("REVIEW %s: %0d trials, %0d OKAY, %0d ERROR (%0d explained only by hresetn), %0d abandoned, latest ERROR %0.1f ns after the last release, %0d violations",
             name, trials, okay_count, error_count, bus_only_errors, aborted_count, latest_error_after_release,
             violations);
    $display("REVIEW %s: %0d violations of outcome, %0d of the copies of the core's state, %0d of crossing times, %0d of read registers, %0d of transfers into a reset or a BIST",
             name, kind_count[KIND_OUTCOME], kind_count[KIND_COPY], kind_count[KIND_CROSSING], kind_count[KIND_READ],
             kind_count[KIND_RESET]);
    $display("REVIEW %s: longest crossings in ns: rst_n into hclk %0.1f and tck %0.1f, release into hclk %0.1f and tck %0.1f, hresetn into clk %0.1f, trst_n into clk %0.1f",
             name, worst_down_hclk, worst_down_tck, worst_up_hclk, worst_up_tck, worst_bus_clk, worst_port_clk);
  endfunction

  `include "review_resets.svh"
  `include "review_tap.svh"
  `include "review_release2.svh"
  `include "review_release3.svh"
  `include "review_break3.svh"
  `include "review_break4.svh"

  initial begin
    string name;
    if (!$value$plusargs("case=%s", name)) begin
      name = "together";
    end

    // Power-up releases the core seven hclk cycles before the bus and the TAP, an order that the copies of
    // release 1.2 also serve, so that each case alone decides its verdict on either form of the copies.
    core_window = open_window(CAUSE_CORE);
    bus_window = open_window(CAUSE_BUS);
    #(RESET_MIN_NS - 60.0);
    ahb.armed = 1'b1;
    tap.armed = 1'b1;
    #(60.0);
    rst_n = 1'b1;
    #(7 * HCLK_PERIOD);
    hresetn = 1'b1;
    trst_n = 1'b1;
    plain_allowed = '{PLAIN_RESET};
    long_allowed = '{LONG_RESET};

    case (name)
      "together": run_together();
      "orders": run_orders();
      "all_three": run_all_three();
      "core_mid": run_core_mid();
      "bus_mid": run_bus_mid();
      "bus_first": run_bus_first();
      "bist_hold": run_bist_hold();
      "bist_reset_length": run_bist_reset_length();
      "tap_alone": run_tap_alone();
      "tap_release": run_tap_release();
      "tap_core_fall": run_tap_core_fall();
      "core_bus": run_core_bus();
      "bist_bus": run_bist_bus();
      "bist_end": run_bist_end();
      "reads": run_reads();
      "idle_bus": run_idle_bus();
      "idle_samples": run_idle_samples();
      "idle_tap": run_idle_tap();
      "idle_resets": run_idle_resets();
      "idle_load": run_idle_load();
      "idle_bist": run_idle_bist();
      "gate_tails": run_gate_tails();
      "gate_scan": run_gate_scan();
      "gate_resets": run_gate_resets();
      "queue_held": run_queue_held();
      "pulse_power_up": run_pulse_power_up();
      "staged_load": run_staged_load();
      "staged_gates": run_staged_gates();
      "staged_scan": run_staged_scan();
      default: fail($sformatf("unknown case %s", name));
    endcase

    check(violations == 0, $sformatf("%0d violations in case %s", violations, name));
    $display("REVIEW PASS");
    $finish;
  end

endmodule
