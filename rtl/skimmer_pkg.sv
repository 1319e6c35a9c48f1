// Skimmer-CAL shared constants

package skimmer_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int GROUPS = 8;
  localparam int CHAINS = 8;
  localparam int TAPS = 8;
  localparam int SAMPLES = 256;
  localparam int BLOCK_SAMPLES = 16;
  localparam int FB_WINDOW = 512;

  // sample and coefficient widths
  localparam int SAMPLE_BITS = 16;
  localparam int COEF_BITS = 24;
  localparam int PSUM_BITS = 24;
  localparam int ERR_BITS = 18;
  localparam int GRAD_BITS = 24;
  localparam int MATRIX_BITS = 18;
  localparam int MU_BITS = 4;

  // bus widths
  localparam int BUS_BITS = 2048;
  localparam int TAP_BITS = 256;
  localparam int CMD_DATA_BITS = 48;
  localparam int CMD_ADDR_BITS = 6;

  // scan chains
  localparam int GROUP_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS = 16;
  localparam int SCAN_PORTS = GROUPS * GROUP_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // partition commands
  localparam logic [2:0] CMD_NOP = 3'd0;
  localparam logic [2:0] CMD_WRITE_H = 3'd1;
  localparam logic [2:0] CMD_WRITE_D = 3'd2;
  localparam logic [2:0] CMD_ARM = 3'd3;
  localparam logic [2:0] CMD_PASS = 3'd4;
  localparam logic [2:0] CMD_PUBLISH = 3'd5;
  localparam logic [2:0] CMD_ABORT = 3'd6;

  // lane operations
  localparam logic [1:0] OP_FILTER = 2'd0;
  localparam logic [1:0] OP_GRADIENT = 2'd1;
  localparam logic [1:0] OP_DECORRELATE = 2'd2;

  // error loop and readback latencies in core cycles
  localparam int ERROR_LOOP_CYCLES = 5;
  localparam int READBACK_CYCLES = 3;

endpackage
