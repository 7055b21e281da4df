// options
bit long_traffic = 1'b0;
int trial_count = 0;

// BIST requests by the outcome that they must have
int requests_refused = 0;
int requests_accepted = 0;
int requests_either = 0;

initial begin
  long_traffic = $test$plusargs("long");
  if (!$value$plusargs("trials=%d", trial_count)) begin
    trial_count = 0;
  end
end

function automatic int trials_or(int default_count);
  return (trial_count > 0) ? trial_count : default_count;
endfunction

// offset within a span, moving from trial to trial
function automatic real phase_offset(int trial, real step, real span);
  real offset;
  offset = trial * step;
  return offset - span * $floor(offset / span);
endfunction

event address_taken;

always @(posedge hclk) begin
  if (hresetn && hsel && htrans[1] && hready) begin
    -> address_taken;
  end
end

task automatic begin_case();
  clear_counts();
  samples_on = long_traffic;
  start_traffic(long_traffic);
endtask

task automatic end_case(string name, int trials);
  stop_traffic();
  settle(name);
  samples_on = 1'b0;
  case_summary(long_traffic ? {name, " with long accesses"} : name, trials);
endtask

// rst_n and hresetn together
task automatic run_together();
  int trials;
  trials = trials_or(160);
  begin_case();
  for (int k = 0; k < trials; k++) begin
    @(posedge hclk);
    #(phase_offset(k, 0.77, HCLK_PERIOD));
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    #(300.0 + $urandom_range(400));
  end
  end_case("together", trials);
endtask

// hresetn released from 250 ns before to 250 ns after rst_n
task automatic run_orders();
  int trials;
  trials = trials_or(122);
  begin_case();
  for (int k = 0; k < trials; k++) begin
    real apart;
    apart = -250.0 + k * (500.0 / (trials - 1)) + phase_offset(k, 0.31, 1.0);
    @(posedge hclk);
    #(phase_offset(k, 1.37, HCLK_PERIOD));
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_MIN_NS);
    if (apart >= 0.0) begin
      rst_n = 1'b1;
      #(apart);
      hresetn = 1'b1;
    end else begin
      hresetn = 1'b1;
      #(-apart);
      rst_n = 1'b1;
    end
    if ($test$plusargs("verbose")) begin
      $display("REVIEW orders trial %0d: hresetn released %0.2f ns after rst_n", k, apart);
    end
    #(300.0 + $urandom_range(400));
  end
  end_case("orders", trials);
endtask

// rst_n alone in each step of a transfer
task automatic run_core_mid();
  int trials;
  trials = trials_or(72);
  begin_case();
  for (int k = 0; k < trials; k++) begin
    @(address_taken);
    #(k * 2.9);
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    #(300.0 + $urandom_range(400));
  end
  end_case("core_mid", trials);
endtask

// hresetn alone in each step of a transfer
task automatic run_bus_mid();
  int trials;
  trials = trials_or(72);
  begin_case();
  for (int k = 0; k < trials; k++) begin
    @(address_taken);
    #(k * 2.9);
    hresetn = 1'b0;
    #(RESET_MIN_NS);
    hresetn = 1'b1;
    #(300.0 + $urandom_range(400));
  end
  end_case("bus_mid", trials);
endtask

// hresetn alone, then one transfer on the first, second, third or fourth hclk edge after the release. ERROR is
// allowed up to three edges after it, and later transfers are served.
task automatic run_bus_first();
  int trials;
  int edge_okay[4];
  int edge_error[4];
  trials = trials_or(48);
  clear_counts();
  edge_okay = '{0, 0, 0, 0};
  edge_error = '{0, 0, 0, 0};
  for (int k = 0; k < trials; k++) begin
    int result;
    logic [31:0] data;
    int target;
    target = k % 4;
    @(posedge hclk);
    #(0.5 + phase_offset(k, 0.37, 9.0));
    hresetn = 1'b0;
    #(RESET_MIN_NS);
    @(posedge hclk);
    #(0.5 + phase_offset(k, 0.37, 9.0));
    hresetn = 1'b1;
    repeat (target) begin
      @(negedge hclk);
    end
    judged_transfer((k / 4) % 2 == 1, ADDR_PLAIN, 32'h200 + k, result, data);
    if (result == RESULT_OKAY) begin
      edge_okay[target]++;
    end else begin
      edge_error[target]++;
    end
    if (target == 3 && result != RESULT_OKAY) begin
      violation($sformatf("trial %0d: a transfer on the fourth hclk edge after hresetn alone ended %s", k,
                          ahb.result_text(result)));
    end
    while (result != RESULT_OKAY) begin
      judged_transfer(1'b0, ADDR_PLAIN, 32'h0, result, data);
    end
    judged_transfer(1'b0, ADDR_PLAIN, 32'h0, result, data);
    #(100.0 + $urandom_range(200));
  end
  for (int e = 0; e < 4; e++) begin
    $display("REVIEW bus_first: address phase on hclk edge %0d after the release: %0d OKAY, %0d ERROR", e + 1,
             edge_okay[e], edge_error[e]);
  end
  case_summary("bus_first", trials);
endtask

// all three resets in each order, then the earliest BIST request
task automatic run_all_three();
  real spacings[6] = '{0.0, 3.1, 11.7, 27.3, 64.9, 151.3};
  int orders[6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
  int trials;
  trials = 0;
  requests_refused = 0;
  requests_accepted = 0;
  requests_either = 0;
  begin_case();
  for (int round = 0; round < 2; round++) begin
    foreach (orders[o]) begin
      foreach (spacings[s]) begin
        realtime core_release;
        @(posedge hclk);
        #(phase_offset(trials, 2.13, HCLK_PERIOD));
        rst_n = 1'b0;
        hresetn = 1'b0;
        trst_n = 1'b0;
        #(RESET_MIN_NS);
        for (int i = 0; i < 3; i++) begin
          if (i > 0) begin
            #(spacings[s]);
          end
          case (orders[o][i])
            0: begin
              rst_n = 1'b1;
              core_release = $realtime;
            end
            1: hresetn = 1'b1;
            default: trst_n = 1'b1;
          endcase
        end
        earliest_bist_request(core_release, $sformatf("order %0d%0d%0d spacing %0.1f", orders[o][0], orders[o][1],
                              orders[o][2], spacings[s]));
        trials++;
      end
    end
  end
  end_case("all_three", trials);
  $display("REVIEW all_three: %0d requests had to be refused, %0d accepted, %0d could go either way",
           requests_refused, requests_accepted, requests_either);
endtask
