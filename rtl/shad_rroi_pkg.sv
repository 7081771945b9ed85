// Shared sizes and field positions of Shad-RROI.
package shad_rroi_pkg;

  // SIZING
  localparam int LANES = 1;               // sampler lanes, 1 to 4

  // KEPT LIST
  localparam int KEPT_DEPTH = 128;
  localparam int KEPT_AW = 7;

  // FEATURE TILE
  localparam int TILE_W = 64;
  localparam int TILE_H = 32;
  localparam int BANKS = 8;
  localparam int BANK_AW = 8;
  localparam int TILE_BEATS = TILE_W * TILE_H;

  // CROP GEOMETRY
  localparam int BINS = 7;
  localparam int BIN_COUNT = BINS * BINS;

  // DECODED BOX, 128 bits, also the kept-list entry
  // [15:0] cx, [31:16] cy, [47:32] w, [63:48] h      (SRAM 0)
  // [91:64] area, [105:92] cos, [119:106] sin, [127:120] angle  (SRAM 1)
  localparam int BOX_W = 128;

  // REGISTER ADDRESSES (byte addresses)
  localparam logic [7:0] ADDR_CTRL      = 8'h00;
  localparam logic [7:0] ADDR_STATUS    = 8'h04;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDR_GROUPS    = 8'h0C;
  localparam logic [7:0] ADDR_GAIN      = 8'h10;
  localparam logic [7:0] ADDR_CONFIG    = 8'h14;
  localparam logic [7:0] ADDR_FRAMES    = 8'h18;
  localparam logic [7:0] ADDR_ID        = 8'h3C;

  localparam logic [31:0] BLOCK_ID = 32'h5352_0100;

endpackage
