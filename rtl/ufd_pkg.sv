// ---------------------------------------------------------------------------
// ufd_pkg.sv : shared sizes, command codes and message fields
// ---------------------------------------------------------------------------

package ufd_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int VERTICES        = 48;
  localparam int ROUNDS          = 2 * (VERTICES / 21);
  localparam int TILE_ROUNDS     = ROUNDS / 2;
  localparam int TILE_CHECKS     = 21 * TILE_ROUNDS;
  localparam int ROUND_EDGES     = 73;
  localparam int TILE_EDGES      = ROUND_EDGES * TILE_ROUNDS;
  localparam int WEIGHT_WORDS    = (TILE_EDGES + 7) / 8;
  localparam int TILES           = 8;
  localparam int CHECKS          = 84;
  localparam int SEAM            = 7 * TILE_ROUNDS;
  localparam int SPINE           = 21;
  localparam int CREDITS         = 4;

  localparam int VID_W           = 9;
  localparam int SIZE_W          = 9;
  localparam int LEVEL_W         = 9;
  localparam int MSG_W           = 48;
  localparam logic [VID_W-1:0] NO_VERTEX = '1;

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------
  localparam logic [3:0] CMD_LOAD      = 4'd1;
  localparam logic [3:0] CMD_WEIGHT    = 4'd2;
  localparam logic [3:0] CMD_GROW      = 4'd3;
  localparam logic [3:0] CMD_FIND      = 4'd4;
  localparam logic [3:0] CMD_UNION     = 4'd5;
  localparam logic [3:0] CMD_ADD       = 4'd6;
  localparam logic [3:0] CMD_REFRESH   = 4'd7;
  localparam logic [3:0] CMD_BFS_INIT  = 4'd8;
  localparam logic [3:0] CMD_BFS       = 4'd9;
  localparam logic [3:0] CMD_PEEL_INIT = 4'd10;
  localparam logic [3:0] CMD_PEEL      = 4'd11;
  localparam logic [3:0] CMD_REPORT    = 4'd12;

  // ---------------------------------------------------------------------------
  // Message types and fields
  // ---------------------------------------------------------------------------
  localparam logic [2:0] MSG_RD        = 3'd0;
  localparam logic [2:0] MSG_LINK      = 3'd1;
  localparam logic [2:0] MSG_PTR       = 3'd4;
  localparam logic [2:0] MSG_LACK      = 3'd5;
  localparam logic [2:0] MSG_ADD       = 3'd6;

  localparam int MSG_TYPE_LSB    = 45;
  localparam int MSG_DST_LSB     = 42;
  localparam int MSG_SRC_LSB     = 39;

  // Root data {size, parity, neutral, lowest id}, as in PTR and ADD [19:0]
  localparam int STATS_W         = SIZE_W + 2 + VID_W;

  // ---------------------------------------------------------------------------
  // Neighbour-bus modes
  // ---------------------------------------------------------------------------
  localparam logic [1:0] BUS_GROW      = 2'd0;
  localparam logic [1:0] BUS_SEARCH    = 2'd1;
  localparam logic [1:0] BUS_PEEL      = 2'd2;

  // ---------------------------------------------------------------------------
  // Report words
  // ---------------------------------------------------------------------------
  localparam logic [1:0] RPT_CORRECTION = 2'b01;
  localparam logic [1:0] RPT_TRAILER    = 2'b10;
  localparam logic [1:0] RPT_CARRY      = 2'b11;

  // ---------------------------------------------------------------------------
  // Top level
  // ---------------------------------------------------------------------------
  localparam int SCAN_CHAINS     = 36;
  localparam int TILE_CHAINS     = 4;
  localparam int WINDOW_BITS     = ROUNDS * CHECKS;
  localparam int CMD_W           = 64;
  localparam int RPT_W           = 32;
  localparam int STEP_W          = 12;
  localparam int COUNT_W         = 10;
  localparam int WINDOW_NUM_W    = 8;
  localparam int OUTPUT_DEPTH    = 32;
  localparam int BARRIER_SETTLE  = 6;
  localparam int BARRIER_IDLE    = 8;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  localparam logic [31:0] BLOCK_ID         = 32'h4455_4601;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_POWER       = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_WINDOWS     = 12'h010;
  localparam logic [11:0] ADDR_LAST_CYCLES = 12'h014;
  localparam logic [11:0] ADDR_MAX_CYCLES  = 12'h018;
  localparam logic [11:0] ADDR_ROUND_INDEX = 12'h01C;
  localparam logic [11:0] ADDR_INDEX_GAPS  = 12'h020;
  localparam logic [1:0]  ADDR_WEIGHT_TOP  = 2'b01;

  localparam logic [2:0]  POWER_OFF        = 3'b011;
  localparam logic [2:0]  POWER_ON         = 3'b100;

endpackage
