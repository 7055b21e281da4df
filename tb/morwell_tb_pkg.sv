package morwell_tb_pkg;

  // register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_THRESH_MULT = 16'h000C;
  localparam logic [15:0] ADDR_NOISE_INIT = 16'h0010;
  localparam logic [15:0] ADDR_NOISE_FLOOR = 16'h0014;
  localparam logic [15:0] ADDR_NOISE_SHIFT = 16'h0018;
  localparam logic [15:0] ADDR_CORR_SHIFT = 16'h001C;
  localparam logic [15:0] ADDR_CTX_TIME_WIN = 16'h0020;
  localparam logic [15:0] ADDR_CTX_SCALE_WIN = 16'h0024;
  localparam logic [15:0] ADDR_SET_COUNT = 16'h0028;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h002C;
  localparam logic [15:0] ADDR_CTX_VALID_LO = 16'h0030;
  localparam logic [15:0] ADDR_CTX_VALID_HI = 16'h0034;
  localparam logic [15:0] ADDR_NOISE_EST = 16'h0040;
  localparam logic [15:0] ADDR_RECIP = 16'h0080;
  localparam logic [15:0] ADDR_CTX = 16'h1000;
  localparam logic [15:0] ADDR_REPLICA = 16'h8000;
  localparam logic [15:0] ADDR_REPLICA_ALL = 16'hC000;

  // ID, with the metal revision in its low byte. +metal_revision=N gives the revision of the design under
  // test, for a netlist changed in metal alone.
  localparam logic [23:0] ID_DESIGN = 24'h4D44_04;
  localparam int METAL_REVISION = 0;

  function automatic logic [31:0] id_value();
    int revision;
    if (!$value$plusargs("metal_revision=%d", revision)) begin
      revision = METAL_REVISION;
    end
    return {ID_DESIGN, 8'(revision)};
  endfunction

  // status bits
  localparam int STATUS_LOAD = 0;
  localparam int STATUS_HOLDOFF = 1;
  localparam int STATUS_PERIOD = 2;
  localparam int STATUS_QUEUE_EMPTY = 3;

  // tap instructions and data
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_CTRL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h04D4_4001;
  localparam int BIST_STATUS_BITS = 21;
  localparam int MACROS = 18;

  // htrans
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // ahb transfer results
  localparam int RESULT_NONE = 0;
  localparam int RESULT_OKAY = 1;
  localparam int RESULT_ERROR = 2;
  localparam int RESULT_ABORTED = 3;

  // rpt_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;

  localparam int PASSES_PER_PERIOD = morwell_pkg::MAX_CANCEL + 1;
  localparam int SAMPLE_PERIOD_CYCLES = 8000;

  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] rdata;
    int          result;
    int          waits;
  } ahb_op_t;

  typedef struct {
    logic [15:0] addr;
    logic [31:0] reset_value;
    logic [31:0] mask;
    bit          writable;
  } register_t;

  // registers with a fixed reset value, in address order
  function automatic void fixed_registers(ref register_t list[$]);
    list.delete();
    list.push_back('{ADDR_ID, id_value(), 32'h0, 1'b0});
    list.push_back('{ADDR_CTRL, 32'h0, 32'h1, 1'b1});
    list.push_back('{ADDR_THRESH_MULT, 32'h0A0, 32'hFFF, 1'b1});
    list.push_back('{ADDR_NOISE_INIT, 32'h0001_0000, 32'hFFFF_FFFF, 1'b1});
    list.push_back('{ADDR_NOISE_FLOOR, 32'h100, 32'hFFFF_FFFF, 1'b1});
    list.push_back('{ADDR_NOISE_SHIFT, 32'h4, 32'hF, 1'b1});
    list.push_back('{ADDR_CORR_SHIFT, 32'd12, 32'hF, 1'b1});
    list.push_back('{ADDR_CTX_TIME_WIN, 32'h8, 32'hFFFF, 1'b1});
    list.push_back('{ADDR_CTX_SCALE_WIN, 32'h100, 32'hFFF, 1'b1});
    list.push_back('{ADDR_SET_COUNT, 32'h0, 32'h0, 1'b0});
    list.push_back('{ADDR_DROP_COUNT, 32'h0, 32'h0, 1'b0});
    list.push_back('{ADDR_CTX_VALID_LO, 32'h0, 32'h0, 1'b0});
    list.push_back('{ADDR_CTX_VALID_HI, 32'h0, 32'h0, 1'b0});
    for (int s = 0; s < 8; s++) begin
      list.push_back('{ADDR_NOISE_EST + 16'(4 * s), 32'h0000_4000, 32'h0, 1'b0});
    end
    for (int s = 0; s < 8; s++) begin
      list.push_back('{ADDR_RECIP + 16'(4 * s), 32'h0, 32'hFFFF, 1'b1});
    end
  endfunction

  // a failed check ends the run at once, because $error stops the simulator
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    $error("%s", reason);
  endfunction

  function automatic void check(bit condition, string reason);
    if (!condition) begin
      fail(reason);
    end
  endfunction

  function automatic string report_text(logic [63:0] word);
    return $sformatf("ctx %0d new %0d reused %0d pass %0d S %0d P %0d M %0h",
                     word[63:58], word[57], word[56], word[55:53], $signed(word[52:41]), word[40:25], word[24:0]);
  endfunction

endpackage
