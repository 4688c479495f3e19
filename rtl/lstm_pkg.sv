// Shared sizes, packet fields and pipeline offsets
package lstm_pkg;

  // Geometry
  localparam int HEADS = 4;
  localparam int ROWS = 64;
  localparam int STREAMS = 2;
  localparam int GATES = 4;

  // Scan chains per level
  localparam int LANE_SCAN_CHAINS = 6;
  localparam int GATE_SCAN_CHAINS = 8;
  localparam int TOP_CORE_SCAN_CHAINS = 6;
  localparam int TOP_NET_SCAN_CHAINS = 2;
  localparam int ENGINE_SCAN_CHAINS = TOP_CORE_SCAN_CHAINS + TOP_NET_SCAN_CHAINS
                                    + HEADS * LANE_SCAN_CHAINS + GATE_SCAN_CHAINS;

  // Ingress opcodes, header bits [127:120]
  localparam logic [7:0] OP_PROJECTION = 8'h01;
  localparam logic [7:0] OP_REG_WRITE = 8'h02;
  localparam logic [7:0] OP_REG_READ = 8'h03;
  localparam logic [7:0] OP_MEM_LOAD = 8'h04;
  localparam logic [7:0] OP_MEM_READ = 8'h05;

  // Egress packet types, header bits [63:56]
  localparam logic [7:0] EG_OUTPUT = 8'h81;
  localparam logic [7:0] EG_REG_DATA = 8'h83;
  localparam logic [7:0] EG_MEM_DATA = 8'h85;

  // Register word addresses
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_ERROR = 8'h02;
  localparam logic [7:0] REG_STEPS0 = 8'h03;
  localparam logic [7:0] REG_STEPS1 = 8'h04;
  localparam logic [7:0] REG_NORM_EPS = 8'h05;
  localparam logic [7:0] REG_IDENT = 8'h06;

  localparam logic [31:0] IDENT_VALUE = 32'h4C53_0100;
  localparam logic [31:0] NORM_EPS_RESET = 32'h3727_C5AC;

  // Error register bits
  localparam int ERR_BUSY = 0;
  localparam int ERR_PROJ_DROPPED = 1;
  localparam int ERR_BAD_PACKET = 2;

  // Memory numbers within a lane (cfg_mem)
  localparam logic [2:0] LANE_MEM_WI = 3'd0;
  localparam logic [2:0] LANE_MEM_WF = 3'd1;
  localparam logic [2:0] LANE_MEM_WZ = 3'd2;
  localparam logic [2:0] LANE_MEM_WO = 3'd3;
  localparam logic [2:0] LANE_MEM_SCALE = 3'd4;

  // Memory numbers within the gate partition (cfg_mem)
  localparam logic [2:0] GATE_MEM_STATE0 = 3'd0;
  localparam logic [2:0] GATE_MEM_STATE1 = 3'd1;
  localparam logic [2:0] GATE_MEM_PROJ = 3'd2;   // 2 + 2 * stream + buffer
  localparam logic [2:0] GATE_MEM_NORM0 = 3'd6;
  localparam logic [2:0] GATE_MEM_NORM1 = 3'd7;

  // Partition configuration read: cfg_rvalid follows a read request by exactly this many cycles
  localparam int CFG_READ_DELAY = 4;

  // Multipliers per lane: 32 (two trees of 16) or 16 (two trees of 8)
  localparam int LANE_MULTIPLIERS = 32;
  localparam int ROW_CYCLES = HEADS * ROWS / LANE_MULTIPLIERS;
  localparam int STEP_CYCLES = ROWS * ROW_CYCLES;

  // Pipeline offsets in core_clk cycles, port to port
  localparam int LANE_PRODUCT_DELAY = 3;    // step_start at a lane -> first product register valid
  localparam int LANE_PRE_DELAY = 9;        // last product register of a row -> pre_valid at the lane port
  localparam int TOP_FORWARD_DELAY = 1;     // lane pre_* -> gate preK_*
  localparam int GATE_DELAY = 22;           // gate preK_valid -> hidK_valid, upper bound 26
  localparam int TOP_RETURN_DELAY = 1;      // gate hidK_* -> lane hid_*
  localparam int LANE_HIDDEN_DELAY = 4;     // hid_valid at a lane -> first product register that uses it is valid
  localparam int LANE_STAGGER = 2;          // lane k starts 2k cycles after lane 0


  // Shortest distance between two step starts of one stream: the last hidden row of head 0
  // must reach lane 0's buffer before the first product of the next step, rounded up to even
  localparam int RESTART_RAW = STEP_CYCLES - 1 + LANE_PRE_DELAY + TOP_FORWARD_DELAY + GATE_DELAY
                             + TOP_RETURN_DELAY + LANE_HIDDEN_DELAY;
  localparam int RESTART_CYCLES = RESTART_RAW + (RESTART_RAW % 2);

endpackage
