// -----------------------------------------------------------------------------
// rce_pkg.sv : field positions, opcodes and register map
// -----------------------------------------------------------------------------
package rce_pkg;

  // Request word
  localparam int REQ_BITS          = 40;
  localparam int REQ_DST_GROUP_LSB = 0;
  localparam int REQ_DST_ROUTER_LSB = 9;
  localparam int REQ_DST_ENDPOINT_LSB = 14;
  localparam int REQ_TCLASS_LSB    = 18;
  localparam int REQ_ORDERED       = 21;
  localparam int REQ_CUR_VC_LSB    = 22;
  localparam int REQ_REROUTE       = 24;
  localparam int REQ_DEAD_PORT_LSB = 25;
  localparam int REQ_TAG_LSB       = 32;

  // Response word
  localparam int RSP_BITS          = 16;
  localparam int RSP_PORT_LSB      = 0;
  localparam int RSP_VC_LSB        = 6;
  localparam int RSP_TAG_LSB       = 8;

  // Switch and engine sizes
  localparam int SWITCH_PORTS      = 64;
  localparam int ENGINE_PORTS      = 16;
  localparam int PIPES             = 4;
  localparam int PORTS_PER_PIPE    = 4;

  // Non-minimal candidates per lookup in this build (2 to 6). Six comes
  // nearest the planned cell count.
  localparam int BUILD_NONMIN_CANDIDATES = 6;

  // Status: raw byte at the pins, reduced element on the broadcast
  localparam int STATUS_RAW_BITS   = 8;
  localparam int STATUS_BITS       = 5;
  localparam int STATUS_BUS_BITS   = SWITCH_PORTS * STATUS_BITS;
  localparam int STATUS_PINS       = SWITCH_PORTS * STATUS_RAW_BITS;

  // Route table entry
  localparam int EXIT_BITS         = 9;
  localparam int EXITS             = 6;
  localparam int MINIMAL_EXITS     = 4;
  localparam int EXIT_ALIVE        = 6;
  localparam int EXIT_HOPS_LSB     = 7;
  localparam int ENTRY_VALID       = 54;
  localparam int ENTRY_PARITY      = 63;
  localparam int GROUPS            = 512;
  localparam int SRAM_WORDS        = 256;

  // Local-router table entry
  localparam int ROUTERS           = 32;
  localparam int LOCAL_BITS        = 7;
  localparam int LOCAL_VALID       = 6;

  // Lookup pipe
  localparam int PORT_BITS         = 6;
  localparam int COST_BITS         = 4;
  localparam int STATUS_ALIVE      = 4;
  localparam int SCORE_BITS        = 7;

  // Configuration opcodes
  localparam logic [3:0] OP_REG_WRITE   = 4'h1;
  localparam logic [3:0] OP_REG_READ    = 4'h2;
  localparam logic [3:0] OP_ROUTE_WRITE = 4'h3;
  localparam logic [3:0] OP_ROUTE_READ  = 4'h4;
  localparam logic [3:0] OP_LOCAL_WRITE = 4'h5;
  localparam logic [3:0] OP_LOCAL_READ  = 4'h6;

  // Result codes
  localparam logic [3:0] RESULT_OK          = 4'h0;
  localparam logic [3:0] RESULT_BAD_OPCODE  = 4'h1;
  localparam logic [3:0] RESULT_BAD_LENGTH  = 4'h2;
  localparam logic [3:0] RESULT_BAD_ADDRESS = 4'h3;

  // Register addresses
  localparam logic [7:0] REG_CTRL       = 8'h00;
  localparam logic [7:0] REG_STATUS     = 8'h01;
  localparam logic [7:0] REG_ENGINE     = 8'h02;
  localparam logic [7:0] REG_LOCATION   = 8'h03;
  localparam logic [7:0] REG_TERMINAL   = 8'h04;
  localparam logic [7:0] REG_GLOBAL_LO  = 8'h05;
  localparam logic [7:0] REG_GLOBAL_HI  = 8'h06;
  localparam logic [7:0] REG_ROUTING    = 8'h07;
  localparam logic [7:0] REG_SEED       = 8'h08;
  localparam logic [7:0] REG_ID         = 8'h0F;

  localparam logic [31:0] SEED_RESET    = 32'h0000_0001;
  localparam logic [31:0] ENGINE_ID     = 32'h5243_0100;
  localparam logic [31:0] LFSR_TAPS     = 32'h8020_0003;

endpackage
