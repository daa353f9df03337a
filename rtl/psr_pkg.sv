// PSR engine constants

package psr_pkg;

  // slices per line, 2 to 4
  parameter int SLICES = 4;

  // panel geometry
  parameter int COLUMNS = 800;
  parameter int LINES = 480;
  parameter int SLICE_COLUMNS = COLUMNS / SLICES;
  parameter int SLICE_COMPONENTS = 3 * SLICE_COLUMNS;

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

endpackage
