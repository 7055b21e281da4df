module top_sample_input
  import morwell_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        smp_valid,
  input  logic [31:0]                 smp_data,
  output logic                        smp_ready,
  input  logic                        bist_hold,
  output logic                        set_valid,
  output logic [HYDROPHONES*24-1:0]   set_samples,
  input  logic                        set_take
);

  logic [HYDROPHONES-1:0][23:0] asm_sample;
  logic [HYDROPHONES-1:0]       asm_mask;
  logic [4:0]                   asm_seq;
  logic [HYDROPHONES*24-1:0]    hold_data;
  logic [HYDROPHONES-1:0]       asm_clk;
  logic                         hold_clk;
  logic                         hold_valid;
  logic                         ready_q;

  logic                         accept;
  logic [4:0]                   word_seq;
  logic [2:0]                   word_hydrophone;
  logic [HYDROPHONES-1:0]       word_bit;
  logic                         asm_full;
  logic                         move;
  logic                         asm_empty;
  logic                         new_set;
  logic [HYDROPHONES-1:0]       mask_next;
  logic                         hold_next;

  assign smp_ready = ready_q;
  assign accept = smp_valid & ready_q;
  assign word_seq = smp_data[31:27];
  assign word_hydrophone = smp_data[26:24];
  assign word_bit = HYDROPHONES'(1) << word_hydrophone;

  // a complete set moves to the hold buffer as soon as it is free
  assign asm_full = &asm_mask;
  assign move = asm_full & (~hold_valid | set_take);
  assign asm_empty = move | (asm_mask == '0);
  assign new_set = asm_empty | (word_seq != asm_seq);

  always_comb begin
    mask_next = asm_mask;
    if (accept) begin
      if (new_set) begin
        mask_next = word_bit;
      end else begin
        mask_next = asm_mask | word_bit;
      end
    end else if (move) begin
      mask_next = '0;
    end
  end

  always_comb begin
    hold_next = hold_valid;
    if (move) begin
      hold_next = 1'b1;
    end else if (set_take) begin
      hold_next = 1'b0;
    end
  end

  // assembly buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      asm_mask <= '0;
      asm_seq <= '0;
    end else begin
      asm_mask <= mask_next;
      if (accept && new_set) begin
        asm_seq <= word_seq;
      end
    end
  end

  for (genvar h = 0; h < HYDROPHONES; h++) begin : g_slot
    clock_gate u_gate (
      .clk     (clk),
      .en      (accept && word_hydrophone == 3'(h)),
      .test_en (scan_en || !rst_n),
      .gclk    (asm_clk[h])
    );

    logic [23:0] sample;

    always_ff @(posedge asm_clk[h]) begin
      sample <= smp_data[23:0];
    end

    assign asm_sample[h] = sample;
  end

  // hold buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_next;
    end
  end

  clock_gate u_hold_gate (
    .clk     (clk),
    .en      (move),
    .test_en (scan_en || !rst_n),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= asm_sample;
  end

  assign set_valid = hold_valid;
  assign set_samples = hold_data;

  // ready is registered for the port budget, so it is formed from the next state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~((&mask_next) & hold_next) & ~bist_hold;
    end
  end

  take_needs_set: assert property (@(posedge clk) disable iff (!rst_n) set_take |-> hold_valid);

endmodule
