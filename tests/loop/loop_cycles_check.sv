// cycles from a pass's last accumulation to the first residual written back
module loop_cycles_check #(
  parameter int LIMIT = 20
) (
  input logic clk,
  input logic rst_n,
  input logic last_accumulation,
  input logic search_start,
  input logic residual_write
);

  bit armed = 1'b0;
  bit written = 1'b1;
  int cycles = 0;
  int loops = 0;
  int longest = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      written <= 1'b1;
    end else begin
      if (armed) begin
        cycles <= cycles + 1;
      end
      if (last_accumulation) begin
        armed <= 1'b1;
        written <= 1'b0;
        cycles <= 1;
      end else if (search_start) begin
        armed <= 1'b0;
      end else if (armed && !written && residual_write) begin
        written <= 1'b1;
        armed <= 1'b0;
        loops <= loops + 1;
        if (cycles > longest) begin
          longest <= cycles;
        end
        if (cycles > LIMIT) begin
          $error("cancellation loop took %0d cycles, more than %0d", cycles, LIMIT);
        end
      end
    end
  end

  final begin
    $display("FIGURE loop_cycles %0d over %0d loops in %m", longest, loops);
  end

endmodule

bind corr_partition loop_cycles_check u_loop_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .last_accumulation (b_done),
  .search_start      (pass_start),
  .residual_write    (write_a || write_b)
);
