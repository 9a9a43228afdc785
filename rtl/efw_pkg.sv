// Shared sizes of the weight generator.
package efw_pkg;

  localparam int LINE_WIDTH  = 1280;
  localparam int FLUSH_ROWS  = 15;
  localparam int OUT_ROW_LAG = 14;
  localparam int OUT_COL_LAG = 16;
  localparam int READ_OFFSET = OUT_ROW_LAG * LINE_WIDTH + OUT_COL_LAG;
  localparam int SCAN_CHAINS = 12;

  localparam int LINES_MIN = 8;
  localparam int LINES_MAX = 1024;
  localparam int LINES_RESET = 960;

endpackage
