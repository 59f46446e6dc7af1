// ---------------------------------------------------------------------------
// ufd_pkg.sv : shared sizes, command codes and message fields
// ---------------------------------------------------------------------------

package ufd_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int VERTICES        = 64;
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

  // ---------------------------------------------------------------------------
  // Report words
  // ---------------------------------------------------------------------------
  localparam logic [1:0] RPT_CORRECTION = 2'b01;
  localparam logic [1:0] RPT_TRAILER    = 2'b10;
  localparam logic [1:0] RPT_CARRY      = 2'b11;

endpackage
