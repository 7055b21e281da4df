module mbist_march #(
  parameter int AW = 9,
  parameter int DW = 32,
  parameter int PORTS = 1,
  parameter logic [PORTS*DW-1:0] CHECKED = '1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  output logic          busy,
  output logic          done,
  output logic [PORTS-1:0] fail,
  output logic          bist_en,
  output logic          bist_men,
  output logic          bist_wen,
  output logic          bist_ren,
  output logic [AW-1:0] bist_addr,
  output logic [DW-1:0] bist_din,
  input  logic [PORTS*DW-1:0] bist_dout
);

  // march elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam int GROUPS = DW / 4;

  logic [2:0]    element;
  logic          phase;
  logic [AW-1:0] addr;
  logic          running;
  logic          finishing;
  logic          draining;
  logic [2:0]    next_element;
  logic          next_phase;
  logic [AW-1:0] next_addr;
  logic          next_running;
  logic          next_finishing;
  logic          next_read;
  logic          write_one;
  logic          expect_one;
  logic          check_valid;
  logic          check_value;
  logic          data_valid;
  logic          data_value;
  logic          settling;
  logic          group_valid;
  logic [PORTS-1:0][GROUPS-1:0] group_mismatch;
  logic          descending;
  logic          last_op_of_addr;
  logic          last_addr;
  logic [PORTS-1:0] mismatch;

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_op_of_addr = (element == 3'd0) || (element == LAST_ELEMENT) || phase;
  assign last_addr = descending ? (addr == '0) : (addr == '1);

  // sequence
  always_comb begin
    next_element = element;
    next_phase = phase;
    next_addr = addr;
    next_running = running;
    next_finishing = 1'b0;
    if (start) begin
      next_element = 3'd0;
      next_phase = 1'b0;
      next_addr = '0;
      next_running = 1'b1;
    end else if (running) begin
      if (!last_op_of_addr) begin
        next_phase = 1'b1;
      end else begin
        next_phase = 1'b0;
        if (!last_addr) begin
          next_addr = descending ? addr - 1'b1 : addr + 1'b1;
        end else if (element == LAST_ELEMENT) begin
          next_running = 1'b0;
          next_finishing = 1'b1;
        end else begin
          next_element = element + 3'd1;
          // elements 3 and 4 run downwards
          next_addr = (element == 3'd2 || element == 3'd3) ? '1 : '0;
        end
      end
    end
  end

  assign next_read = (next_element != 3'd0) && !next_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      phase <= 1'b0;
      addr <= '0;
      running <= 1'b0;
      finishing <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      write_one <= 1'b0;
      expect_one <= 1'b0;
    end else begin
      element <= next_element;
      phase <= next_phase;
      addr <= next_addr;
      running <= next_running;
      finishing <= next_finishing;
      bist_men <= next_running;
      bist_wen <= next_running && !next_read;
      bist_ren <= next_running && next_read;
      write_one <= (next_element == 3'd1) || (next_element == 3'd3);
      expect_one <= (next_element == 3'd2) || (next_element == 3'd4);
    end
  end

  // the wrapper registers the macro output beside its pins, so read data is compared two cycles after
  // the read, in groups of four bits whose flags are combined one cycle later. Bits outside CHECKED hold
  // no field and are not compared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
      data_valid <= 1'b0;
      data_value <= 1'b0;
      group_valid <= 1'b0;
      settling <= 1'b0;
      draining <= 1'b0;
    end else begin
      check_valid <= bist_ren && !start;
      check_value <= expect_one;
      data_valid <= check_valid && !start;
      data_value <= check_value;
      group_valid <= data_valid && !start;
      settling <= finishing;
      draining <= settling;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int g = 0; g < GROUPS; g++) begin
          group_mismatch[p][g] <= |((bist_dout[DW*p+4*g +: 4] ^ {4{data_value}}) & CHECKED[DW*p+4*g +: 4]);
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      mismatch[p] = group_valid && (|group_mismatch[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      done <= 1'b0;
    end else if (start) begin
      fail <= '0;
      done <= 1'b0;
    end else begin
      fail <= fail | mismatch;
      if (draining) begin
        done <= 1'b1;
      end
    end
  end

  assign busy = running || finishing || settling || draining;

  // macro port, straight from registers
  assign bist_en = running || finishing;
  assign bist_addr = addr;
  assign bist_din = {DW{write_one}};

endmodule
