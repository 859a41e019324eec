// Sizes and timing constants shared by the Mahogany-FFC units.
package ffc_pkg;

  // PICTURE
  localparam int STRIPES = 4;
  localparam int COLUMNS = 480;            // columns in a stripe
  localparam int WORDS = 240;              // lane words in a line
  localparam int ROW_BITS = 11;            // row number within a field

  // PIXEL PATH
  localparam int STAGES = 2;               // correction stages in each partition
  localparam int VALUE_BITS = 12;          // 10-bit drive level and two fraction bits
  localparam int XCHG_WORDS = 1 + 3 * STAGES;  // boundary words per line and direction

  // LINE TIMING, CORE CYCLES
  localparam int MIN_LINE_CYCLES = 504;    // shortest spacing of two line releases
  localparam int PREFILL_CYCLES = 32;      // wait from the last line_ready to the release

endpackage
