// the including bench declares CHAINS, PERIOD, clk, scan_in and scan_out

localparam int WINDOW = 256;

int expected[CHAINS];
bit sent[CHAINS][$];
logic seen[CHAINS][$];

// Random bits go into every chain at once, and each chain's length is the lag at which they come
// back. scan_out is strobed a quarter period after each rising edge, so a bit taken in at one rising
// edge and carried by L flops is seen after the edge L - 1 later, whether the chain ends on
// falling-edge flops or not.
function automatic int find_lag(int chain, int first, int last);
  for (int lag = first; lag <= last; lag++) begin
    bit match = 1'b1;
    for (int t = 0; t + lag < seen[chain].size(); t++) begin
      if (seen[chain][t + lag] !== sent[chain][t]) begin
        match = 1'b0;
        break;
      end
    end
    if (match) begin
      return lag;
    end
  end
  return -1;
endfunction

initial begin
  int longest;
  int cycles;
  int failures;

  longest = 0;
  for (int c = 0; c < CHAINS; c++) begin
    if (!$value$plusargs($sformatf("length%0d=%%d", c), expected[c])) begin
      $fatal(1, "SCAN FAIL no expected length for chain %0d", c);
    end
    if (expected[c] > longest) begin
      longest = expected[c];
    end
  end
  cycles = longest + WINDOW;

  for (int t = 0; t < cycles; t++) begin
    @(negedge clk);
    for (int c = 0; c < CHAINS; c++) begin
      sent[c].push_back(1'($urandom));
      scan_in[c] = sent[c][t];
    end
    @(posedge clk);
    #(PERIOD / 4.0);
    for (int c = 0; c < CHAINS; c++) begin
      seen[c].push_back(scan_out[c]);
    end
  end

  failures = 0;
  for (int c = 0; c < CHAINS; c++) begin
    int lag;
    lag = find_lag(c, expected[c] - 1, expected[c] - 1);
    if (lag < 0) begin
      lag = find_lag(c, 0, cycles - WINDOW);
      failures++;
      if (lag < 0) begin
        $display("SCAN FAIL chain %0d: the pattern never came out, expected after %0d flops", c, expected[c]);
      end else begin
        $display("SCAN FAIL chain %0d: %0d flops, expected %0d", c, lag + 1, expected[c]);
      end
    end else begin
      $display("SCAN chain %0d: %0d flops", c, lag + 1);
    end
  end

  if (failures > 0) begin
    $fatal(1, "SCAN FAIL %0d of %0d chains", failures, CHAINS);
  end
  $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
  $finish;
end
