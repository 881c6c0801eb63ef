// Cell switch constants

package cell_switch_pkg;

  // Ports and lanes
  localparam int LANES = 8;
  localparam int PORTS = 9;
  localparam int LOCAL_PORT = 8;

  // Slot grid
  localparam int SLOT_CYCLES = 8;
  localparam int SLOTS = 1024;
  localparam int GUARD_SLOT = 1023;
  localparam int COMMIT_SLOT = 1016;
  localparam int INTERVAL_CYCLES = SLOTS * SLOT_CYCLES;

  // Cells
  localparam int WORD_BITS = 64;
  localparam int CELL_WORDS = 8;
  localparam int CIRCUITS = 256;
  localparam int INJECT_CELLS = 64;
  localparam int RECEIVE_CELLS = 64;

  // Elastic buffer
  localparam int EB_ENTRIES = 8;

  // Trailer mark bits
  localparam int MARK_BAD_CRC = 0;
  localparam int MARK_WRONG_CIRCUIT = 1;

  // Scan
  localparam int SCAN_CHAINS = 32;

  // Register map (word addresses)
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_SCRATCH = 16'h0003;
  localparam logic [15:0] REG_TIMER_MISSED = 16'h0004;
  localparam logic [15:0] REG_TIMER_OUTSIDE = 16'h0005;
  localparam logic [15:0] REG_TIMER_REACQUIRED = 16'h0006;
  localparam logic [15:0] REG_SCHEDULE_REFUSED = 16'h0007;
  localparam logic [15:0] REG_LANE_BASE = 16'h0010;
  localparam logic [15:0] REG_OUTPUT_BASE = 16'h0080;
  localparam logic [15:0] REG_INJECT_ACCEPTED = 16'h00C0;
  localparam logic [15:0] REG_INJECT_DROP_INVALID = 16'h00C1;
  localparam logic [15:0] REG_INJECT_DROP_CAP = 16'h00C2;
  localparam logic [15:0] REG_INJECT_FREE = 16'h00C3;
  localparam logic [15:0] REG_INJECT_FLUSH = 16'h00C4;
  localparam logic [15:0] REG_RECEIVE_CELLS = 16'h00C8;
  localparam logic [15:0] REG_RECEIVE_DROPS = 16'h00C9;
  localparam logic [15:0] REG_RECEIVE_FILL = 16'h00CA;
  localparam logic [15:0] REG_QUEUE_BASE = 16'h0100;
  localparam logic [15:0] REG_CIRCUIT_BASE = 16'h0200;
  localparam logic [15:0] REG_SCHEDULE_BASE = 16'h8000;

  // Identification, block revision in [7:0]
  localparam logic [31:0] SWITCH_ID = 32'h4353_5703;

endpackage
