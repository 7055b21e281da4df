package morwell_pkg;

  // sizing
  localparam int LANES = 8;
  localparam int SCALES = 8;
  localparam int GROUPS = (SCALES + LANES - 1) / LANES;
  localparam int TAPS = 512;
  localparam int PASS_CYCLES = GROUPS * 2 * TAPS;
  localparam int PASSES_PER_PERIOD = 8000 / (PASS_CYCLES + 64);
  localparam int MAX_CANCEL = (PASSES_PER_PERIOD - 1 > 4) ? 4 : PASSES_PER_PERIOD - 1;

  // hierarchy
  localparam int PARTITIONS = 4;
  localparam int HYDROPHONES = 8;
  localparam int CONTEXTS = 64;
  localparam int QUEUE_DEPTH = 256;

  // units with a gate of their own below the core gate
  localparam int CORE_UNITS = 5;

  // scan
  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS = PARTITIONS * PART_CHAINS + 4;

  // number formats
  localparam int SAMPLE_BITS = 16;
  localparam int ACC_BITS = 30;
  localparam int PART_METRIC_BITS = 32;
  localparam int METRIC_BITS = 34;
  localparam int GAIN_BITS = 20;
  localparam int RECIP_BITS = 16;
  localparam int SHIFT_BITS = 4;

endpackage
