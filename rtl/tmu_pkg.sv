// -----------------------------------------------------------------------------
// tmu_pkg.sv : sizes and word formats of the migration unit
// -----------------------------------------------------------------------------
package tmu_pkg;

  // sizing
  localparam int LANES        = 3;
  localparam int SLICES       = 8;
  localparam int LANES_TOTAL  = SLICES * LANES;
  localparam int LANE_W       = (LANES_TOTAL > 16) ? 5 : 4;
  localparam int SLICE_SCAN   = 4;
  localparam int TOP_SCAN     = 5;
  localparam int SCAN_CHAINS  = SLICES * SLICE_SCAN + TOP_SCAN;

  // fields
  localparam int SLOT_W       = 10;
  localparam int GID_W        = 19;
  localparam int COORD_W      = 21;
  localparam int TYPE_W       = 4;
  localparam int PARAM_W      = 8;
  localparam int EPOCH_W      = 10;
  localparam int TERM_W       = 128;
  localparam int BEAT_W       = 64;
  localparam int POS_W        = 3 * COORD_W;
  localparam int PW_W         = 96;
  localparam int MC_W         = 512;
  localparam int HASH_W       = GID_W + SLOT_W + EPOCH_W;

  // memories
  localparam int TERM_DEPTH   = 256;
  localparam int TERM_AW      = 8;
  localparam int POS_BANKS    = 4;
  localparam int POS_AW       = 8;
  localparam int HASH_DEPTH   = 2048;
  localparam int HASH_AW      = 11;

  // departing buffer regions, one per first link
  localparam int LINKS        = 6;
  localparam int REGION_DEPTH = 42;

  // lanes written through the departing stage
  localparam int STAGED_LANES = LANES - 1;

  // term word
  localparam int SLOT_LSB     = 0;
  localparam int GID_LSB      = 40;
  localparam int TYPE_LSB     = 116;
  localparam int PARAM_LSB    = 120;

  // position write word
  localparam int PW_SLOT_LSB  = 0;
  localparam int PW_GID_LSB   = 10;
  localparam int PW_X_LSB     = 29;
  localparam int PW_Y_LSB     = 50;
  localparam int PW_Z_LSB     = 71;

  // broadcast bus kinds
  localparam logic [1:0] BC_IDLE     = 2'd0;
  localparam logic [1:0] BC_POSITION = 2'd1;
  localparam logic [1:0] BC_FACES_LO = 2'd2;
  localparam logic [1:0] BC_FACES_HI = 2'd3;
  localparam int         BC_W        = SLOT_W + POS_W;

  // credits between top and slice
  localparam int ARRIVAL_CREDITS = 2;
  localparam int DRAIN_CREDITS   = 4;

  function automatic logic [2:0] atom_count(input logic [TYPE_W-1:0] term_type);
    case (term_type[1:0])
      2'd1:    atom_count = 3'd2;
      2'd2:    atom_count = 3'd3;
      default: atom_count = 3'd4;
    endcase
  endfunction

endpackage
