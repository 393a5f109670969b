// Kitimat-RSE sizes

package rse_pkg;

  // Adders per bank: 4 gives one beat per cycle, 2 gives one beat per two cycles
  localparam int LANES = 4;
  localparam int BEAT_CYCLES = (4 + LANES - 1) / LANES;

  localparam int BANKS = 4;
  localparam int BEATS = 4;
  localparam int FLIT_W = 512;
  localparam int BEAT_W = 128;

  localparam int TILE_W = 16;
  localparam int TAG_W = 6;
  localparam int ENTRIES = 64;
  localparam int LINE_W = 10;
  localparam int BANK_LINE_W = 8;
  localparam int RANKS_W = 7;
  localparam int COUNT_W = 6;
  localparam int SLOT_W = 7;
  localparam int SLOTS = 128;
  localparam int DEST_W = 58;
  localparam int DIM_W = 16;
  localparam int DIMS = 4;

  localparam int SCAN_BANK = 8;
  localparam int SCAN_TOP = 15;
  localparam int SCAN_ALL = SCAN_TOP + BANKS * SCAN_BANK;

endpackage
