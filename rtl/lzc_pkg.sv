// Shared constants
package lzc_pkg;

  // Tile and coefficients
  localparam int TILE_BEATS = 1024;
  localparam int PIXEL_BITS = 12;
  localparam int COEFF_BITS = 16;
  localparam int PLANES = 14;

  // Bank words
  localparam int BANK_WORDS = 1024;
  localparam int BANK_ADDR_BITS = 10;
  localparam int BANK_DATA_BITS = 64;
  localparam int BANK_LANES = 4;

  // Marker and maxima memories
  localparam int MARKER_ADDR_BITS = 8;
  localparam int MARKER_DATA_BITS = 64;
  localparam int MAXIMA_ADDR_BITS = 8;
  localparam int MAXIMA_DATA_BITS = 32;

  // Budget and bitstream
  localparam int BUDGET_BITS = 16;
  localparam int STREAM_BITS = 32;

  // Register offsets, word index of ahb_haddr[11:2]
  localparam logic [9:0] REG_CTRL = 10'd0;
  localparam logic [9:0] REG_BUDGET = 10'd1;
  localparam logic [9:0] REG_STATUS = 10'd2;
  localparam logic [9:0] REG_IRQ_STATUS = 10'd3;
  localparam logic [9:0] REG_IRQ_ENABLE = 10'd4;
  localparam logic [9:0] REG_ID = 10'd5;
  localparam logic [31:0] ID_BASE = 32'h4C5A_4300;

endpackage
