module memory_access_counter #(
  parameter string MACRO = "",
  parameter string PORT = ""
) (
  input logic clock,
  input logic enable,
  input logic write,
  input logic read
);

  localparam int WINDOWS = 3;

  string window_name [WINDOWS];
  realtime start_ns [WINDOWS];
  realtime end_ns [WINDOWS];

  // rising edges by the state {MEN, WEN, REN} they met
  longint unsigned edges [WINDOWS][8];
  longint unsigned unknown_state [WINDOWS];
  longint unsigned unknown_edge [WINDOWS];
  longint unsigned zero_width [WINDOWS];

  logic [2:0] state_now = 3'bxxx;
  logic [2:0] state_before = 3'bxxx;
  realtime state_time = -1.0;
  logic clock_before = 1'bx;
  realtime rise_time = -1.0;

  initial begin
    window_name = '{"full", "search", "idle"};
    foreach (window_name[window]) begin
      real value;
      if (!$value$plusargs({"memory_", window_name[window], "_start_ns=%f"}, value))
        $fatal(1, "memory access: no plusarg memory_%s_start_ns", window_name[window]);
      start_ns[window] = value;
      if (!$value$plusargs({"memory_", window_name[window], "_end_ns=%f"}, value))
        $fatal(1, "memory access: no plusarg memory_%s_end_ns", window_name[window]);
      end_ns[window] = value;
      unknown_state[window] = 0;
      unknown_edge[window] = 0;
      zero_width[window] = 0;
      for (int state = 0; state < 8; state++)
        edges[window][state] = 0;
    end
  end

  // The enables come from registers clocked at the same time step as the macro's clock, and the
  // netlist has no delays, so an edge takes the state that held before its own time step.
  always @(enable or write or read) begin
    if ($realtime != state_time)
      state_before = state_now;
    state_now = {enable, write, read};
    state_time = $realtime;
  end

  function automatic logic [2:0] state_at_edge();
    return ($realtime == state_time) ? state_before : {enable, write, read};
  endfunction

  function automatic int window_at(realtime when_ns);
    foreach (start_ns[window])
      if (when_ns >= start_ns[window] && when_ns < end_ns[window])
        return window;
    return -1;
  endfunction

  always @(clock) begin
    automatic realtime now_ns = $realtime / 1ns;
    automatic int window = window_at(now_ns);
    automatic logic [2:0] state = state_at_edge();
    if (window >= 0) begin
      if (clock_before === 1'b0 && clock === 1'b1) begin
        if ($isunknown(state))
          unknown_state[window] += 1;
        else
          edges[window][state] += 1;
      end else if ((clock_before === 1'b0 && $isunknown(clock)) || ($isunknown(clock_before) && clock === 1'b1)) begin
        unknown_edge[window] += 1;
      end
      if (clock_before === 1'b1 && clock !== 1'b1 && now_ns == rise_time)
        zero_width[window] += 1;
    end
    if (clock === 1'b1 && clock_before !== 1'b1)
      rise_time = now_ns;
    clock_before = clock;
  end

  final begin
    foreach (window_name[window]) begin
      automatic string counts = "";
      for (int state = 0; state < 8; state++)
        counts = {counts, $sformatf(" edges_%3b=%0d", state[2:0], edges[window][state])};
      $display("MEMORY_EDGES %m macro=%s port=%s window=%s start_ns=%0d end_ns=%0d%s unknown_state=%0d unknown_edge=%0d zero_width=%0d",
               MACRO, PORT, window_name[window], longint'(start_ns[window]), longint'(end_ns[window]), counts,
               unknown_state[window], unknown_edge[window], zero_width[window]);
    end
  end

endmodule
