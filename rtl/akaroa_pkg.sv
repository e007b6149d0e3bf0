// Sizes and field positions shared by the top and the tiles.
package akaroa_pkg;

  // SIZES
  localparam int LANES = 16;               // segment lanes per tile and view
  localparam int LANE_BITS = $clog2(LANES);
  localparam int MAX_SEGMENTS = (4 * LANES < 64) ? 4 * LANES : 64; // segments per slice and view
  localparam int MAX_HITS = 64;            // collection hits per slice
  localparam int SLICE_BITS = 11;
  localparam int COUNT_BITS = 7;
  localparam int COORD_BITS = 9;
  localparam int SUM_BITS = 10;
  localparam int CHARGE_BITS = 10;
  localparam int INDEX_BITS = 6;

  // HIT BEAT
  localparam int BEAT_CHARGE_LSB = 0;
  localparam int BEAT_CHANNEL_LSB = 10;
  localparam int BEAT_TICK_LSB = 19;

  // SEGMENT BUFFER WORD
  localparam int SEG_COORD_LSB = 0;
  localparam int SEG_FACE_BIT = 9;
  localparam int SEG_CHARGE_LSB = 10;
  localparam int SEG_INDEX_LSB = 20;
  localparam int SEGMENT_BITS = SEG_INDEX_LSB + INDEX_BITS; // bits of the word that a tile reads

  // COLLECTION BUFFER WORD
  localparam int COL_SUM_LSB = 0;
  localparam int COL_FACE_BIT = 10;
  localparam int COL_CHARGE_LSB = 11;
  localparam int COL_TICK_LSB = 21;
  localparam int COL_CHANNEL_LSB = 23;

  // CHANNEL MAP FIELD
  localparam int MAP_FIELD_BITS = 16;
  localparam int MAP_VALID_BIT = 15;

  // RECORD
  localparam int REC_KIND_BIT = 63;
  localparam int REC_SLICE_LSB = 52;
  localparam int REC_TICK_LSB = 50;
  localparam int REC_CHANNEL_LSB = 41;
  localparam int REC_CHARGE_LSB = 31;
  localparam int REC_FACE_BIT = 30;
  localparam int REC_UCOORD_LSB = 21;
  localparam int REC_VCOORD_LSB = 12;
  localparam int REC_QIND_LSB = 0;
  localparam int END_CROSSINGS_LSB = 45;
  localparam int END_HITS_LSB = 38;
  localparam int END_USEG_LSB = 31;
  localparam int END_VSEG_LSB = 24;

  // APB
  localparam logic [31:0] CHIP_ID = 32'h414B_5853;

endpackage
