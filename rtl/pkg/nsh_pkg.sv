package nsh_pkg;

  // sizing
  localparam int SLOTS = 16;
  localparam int FLIT_BYTES = 64;
  localparam int FLIT_BITS = 8 * FLIT_BYTES;
  localparam int FLIT_SLOTS = FLIT_BYTES / 4;
  localparam int FLIT_PERIOD = (FLIT_SLOTS + SLOTS - 1) / SLOTS;

  // classifier
  localparam int LANES = 4;
  localparam int PIPES = 8;
  localparam int PAIRS = 8;
  localparam int FIELDS = 8;
  localparam int KEY_BYTES = 2 * FIELDS;
  localparam int KEY_BITS = 8 * KEY_BYTES;
  localparam int RULES = 128;
  localparam int RULE_BITS = 7;
  localparam int ACTION_BITS = 64;
  localparam int TAG_BITS = 8;
  localparam int BUS_BITS = 1024;

  // configuration packets
  localparam logic [23:0] CONFIG_SPI = 24'hFFFFFF;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] TABLE_PAIR = 8'd0;
  localparam logic [7:0] TABLE_EXTRACT = 8'd1;
  localparam logic [7:0] TABLE_ENABLE = 8'd2;
  localparam logic [7:0] TABLE_MATCH = 8'd3;
  localparam logic [7:0] TABLE_ACTION = 8'd4;

  // latency, from the cycle that presents a last flit to the cycle of its result
  localparam int PIPE_LATENCY = 13;
  localparam int TOP_LATENCY = 18;

  // scan
  localparam int PIPE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 88;

endpackage
