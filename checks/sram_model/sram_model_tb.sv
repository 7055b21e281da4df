module sram_model_tb;

  logic        clk = 1'b0;
  logic        men = 1'b0;
  logic        wen = 1'b0;
  logic        ren = 1'b0;
  logic [8:0]  addr = '0;
  logic [63:0] din = '0;
  logic [63:0] bm = '0;
  logic        dly = 1'b1;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  wire  [63:0] kit_dout;
  wire  [63:0] own_dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_kit (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (dly),
    .A_DOUT      (kit_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  replica_model_under_test u_own (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (dly),
    .A_DOUT      (own_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  always #5 clk = ~clk;

  // addresses crowd at both ends of the range, so that words are read back and overwritten often
  function automatic logic [8:0] random_address();
    return {$urandom_range(1) ? 5'h1F : 5'h00, 4'($urandom_range(15))};
  endfunction

  function automatic logic [63:0] random_mask();
    case ($urandom_range(3))
      0: return '0;
      1: return '1;
      default: return {$urandom, $urandom};
    endcase
  endfunction

  int cycles = 40000;
  int differences = 0;
  int known_cycles = 0;
  int operations[2][3] = '{default: 0};

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      bit quiet;
      bit active_write;
      bit active_read;
      @(negedge clk);

      // read data of the previous edge
      if (own_dout !== kit_dout) begin
        differences++;
        if (differences <= 10) begin
          $display("SRAM_MODEL FAIL cycle %0d: model %h, kit %h", cycle, own_dout, kit_dout);
        end
      end else if (!$isunknown(kit_dout)) begin
        known_cycles++;
      end

      // the port set changes only between blocks, with no access in the cycle before and after
      quiet = (cycle % 64) >= 62;
      if (cycle % 64 == 63) begin
        bist_en = $urandom_range(1);
      end

      // both port sets get random values, and the one not selected must be ignored
      men = !quiet && $urandom_range(3) != 0;
      wen = $urandom_range(1);
      ren = $urandom_range(1);
      addr = random_address();
      din = {$urandom, $urandom};
      bm = random_mask();
      dly = $urandom_range(1);
      bist_men = !quiet && $urandom_range(3) != 0;
      bist_wen = $urandom_range(1);
      bist_ren = $urandom_range(1);
      bist_addr = random_address();
      bist_din = {$urandom, $urandom};
      bist_bm = random_mask();

      // reads, writes and write-throughs of the selected port set
      active_write = bist_en ? bist_men && bist_wen : men && wen;
      active_read = bist_en ? bist_men && bist_ren : men && ren;
      if (active_write || active_read) begin
        operations[bist_en][{active_write, active_read} - 1]++;
      end
    end

    $display("SRAM_MODEL %0d cycles, %0d cycles with known read data", cycles, known_cycles);
    foreach (operations[set]) begin
      $display("SRAM_MODEL %s port: %0d reads, %0d writes, %0d write-throughs", set ? "bist" : "functional",
               operations[set][0], operations[set][1], operations[set][2]);
    end
    if (differences != 0) begin
      $error("SRAM_MODEL FAIL %0d cycles differ", differences);
    end else if (known_cycles < cycles / 8) begin
      $error("SRAM_MODEL FAIL only %0d cycles with known read data", known_cycles);
    end else begin
      $display("SRAM_MODEL PASS");
    end
    $finish;
  end

endmodule
