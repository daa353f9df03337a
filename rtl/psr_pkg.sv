// PSR engine constants

package psr_pkg;

  // Slices per line, 2 or 4. Three slices divide neither the 800 columns nor
  // the eight words of a segment.
`ifdef PSR_SLICES
  parameter int SLICES = `PSR_SLICES;
`else
  parameter int SLICES = 4;
`endif

  // panel geometry
  parameter int COLUMNS = 800;
  parameter int LINES = 480;
  parameter int SLICE_COLUMNS = COLUMNS / SLICES;
  parameter int SLICE_COMPONENTS = 3 * SLICE_COLUMNS;

  // pixel counts and columns within a slice, 0 to SLICE_COLUMNS
  parameter int COLUMN_BITS = $clog2(SLICE_COLUMNS + 1);

  // segment store
  parameter int BANKS = 7;
  parameter int SEGMENTS = 1792;
  parameter int SEG_BITS = 11;
  parameter logic [SEG_BITS-1:0] SEG_NONE = 11'h7FF;
  parameter int WORDS_PER_SEGMENT = 8;
  parameter int HEAD_WORDS = WORDS_PER_SEGMENT / SLICES;

  // code format
  parameter int RUN_FIELD_BITS = 8;
  parameter int ESCAPE_PREFIX = 4;
  parameter int PIXEL_BITS_MAX = 31;

  // 64-bit words of the longest slice row
  parameter int ROW_WORDS_MAX = (PIXEL_BITS_MAX * SLICE_COLUMNS + 63) / 64;

endpackage
