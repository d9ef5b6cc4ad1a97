// Shared widths, word layouts and address maps of the rasterizer.
package orache_pkg;

  // SIZES
  localparam int COORD_W       = 12;
  localparam int VALUE_W       = 32;
  localparam int DEPTH_W       = 16;
  localparam int TRI_W         = 448;
  localparam int SLOPES_W      = 256;
  localparam int ENTRY_W       = 192;
  localparam int STORE_INDEX_W = 6;
  localparam int STORE_DEPTH   = 64;
  localparam int SLOT_W        = 3;
  localparam int LEVEL_W       = 4;
  localparam int QUEUE_DEPTH   = 64;
  localparam int QUEUE_ROOTS   = 8;                           // root FIFO entries
  localparam int QUEUE_STACK   = QUEUE_DEPTH - QUEUE_ROOTS;   // traversal stack entries
  localparam int LOOP_CYCLES   = 5;                           // queue read to requeue write
  localparam int BANK_WORDS    = 255;
  localparam int COUNTERS      = 7;

  localparam logic [COORD_W-1:0] TARGET_X_LAST = 12'd3839;
  localparam logic [COORD_W-1:0] TARGET_Y_LAST = 12'd2159;
  localparam logic [DEPTH_W-1:0] DEPTH_FAR     = 16'hffff;

  // TRIANGLE WORD
  typedef struct packed {
    logic [15:0]        id;
    logic [COORD_W-1:0] y1;
    logic [COORD_W-1:0] x1;
    logic [COORD_W-1:0] y0;
    logic [COORD_W-1:0] x0;
    logic [VALUE_W-1:0] zc;
    logic [VALUE_W-1:0] zb;
    logic [VALUE_W-1:0] za;
    logic [VALUE_W-1:0] e2c;
    logic [VALUE_W-1:0] e2b;
    logic [VALUE_W-1:0] e2a;
    logic [VALUE_W-1:0] e1c;
    logic [VALUE_W-1:0] e1b;
    logic [VALUE_W-1:0] e1a;
    logic [VALUE_W-1:0] e0c;
    logic [VALUE_W-1:0] e0b;
    logic [VALUE_W-1:0] e0a;
  } triangle_t;

  // TRIANGLE STORE WORD
  typedef struct packed {
    logic [VALUE_W-1:0] zb;
    logic [VALUE_W-1:0] za;
    logic [VALUE_W-1:0] e2b;
    logic [VALUE_W-1:0] e2a;
    logic [VALUE_W-1:0] e1b;
    logic [VALUE_W-1:0] e1a;
    logic [VALUE_W-1:0] e0b;
    logic [VALUE_W-1:0] e0a;
  } slopes_t;

  // PLANE VALUES AT A TILE ORIGIN
  typedef struct packed {
    logic [VALUE_W-1:0] z;
    logic [VALUE_W-1:0] e2;
    logic [VALUE_W-1:0] e1;
    logic [VALUE_W-1:0] e0;
  } corners_t;

  // TILE QUEUE ENTRIES
  // A stack entry and a root entry share the 192-bit word. The root has no
  // bound or slot yet, so those bits carry the triangle ID and store index.
  typedef struct packed {
    logic [11:0]        spare;
    logic [SLOT_W-1:0]  slot;
    logic               bound_valid;
    logic [DEPTH_W-1:0] bound;
    logic [3:0]         mask;
    logic [LEVEL_W-1:0] level;
    logic [COORD_W-1:0] y;
    logic [COORD_W-1:0] x;
    corners_t           corners;
  } tile_entry_t;

  typedef struct packed {
    logic [9:0]               spare;
    logic [STORE_INDEX_W-1:0] store_index;
    logic [15:0]              id;
    logic [3:0]               mask;
    logic [LEVEL_W-1:0]       level;
    logic [COORD_W-1:0]       y;
    logic [COORD_W-1:0]       x;
    corners_t                 corners;
  } root_entry_t;

  // PORT WORDS
  typedef struct packed {
    logic [17:0] spare;
    logic [1:0]  tag;        // marker tag
    logic        marker;
    logic        epoch;
    logic [15:0] id;
    logic [3:0]  coverage;
    logic [10:0] qy;
    logic [10:0] qx;
  } stamp_t;

  typedef struct packed {
    logic [25:0]        spare;
    logic               port;      // stamp port of a returned marker
    logic [1:0]         tag;
    logic               marker;
    logic               epoch;
    logic [DEPTH_W-1:0] depth;
    logic [3:0]         region;
    logic [6:0]         lby;
    logic [5:0]         lbx;
  } depth_update_t;

  // CORE CONFIGURATION COPY
  typedef struct packed {
    logic [2:0]         engine;
    logic [COORD_W-1:0] vx0;
    logic [COORD_W-1:0] vx1;
    logic [COORD_W-1:0] vy0;
    logic [COORD_W-1:0] vy1;
    logic [DEPTH_W-1:0] clear_value;
  } config_t;

  // DEPTH STORE ADDRESS MAP
  // Each word holds the 2x2 group of blocks (lbx>>1, lby>>1). Banks take the
  // low bits of the group coordinates, so neighbouring groups sit in
  // different banks, and the 30 x 34 groups fill words 0 to 254 of each bank.
  typedef struct packed {
    logic [1:0] bank;
    logic [7:0] word;
    logic [1:0] lane;
  } block_location_t;

  function automatic block_location_t block_location(input logic [5:0] lbx, input logic [6:0] lby);
    block_location_t location;
    logic [4:0] group_x;
    logic [5:0] group_y;
    group_x = lbx[5:1];
    group_y = lby[6:1];
    location.lane = {lby[0], lbx[0]};
    location.bank = {group_y[0], group_x[0]};
    location.word = 8'({3'b000, group_y[5:1]} * 8'd15) + 8'({4'b0000, group_x[4:1]});
    return location;
  endfunction

  // Direct-mapped combine cache: block number lby*60+lbx, index in the low
  // eight bits and tag in the upper four.
  function automatic logic [11:0] block_number(input logic [5:0] lbx, input logic [6:0] lby);
    return 12'({lby, 6'b000000}) - 12'({lby, 2'b00}) + 12'(lbx);
  endfunction

endpackage
