// Jetty-BRC sizes shared by every level
package brc_pkg;

  // taps per band
  localparam int TAPS = 6;

  // one band's window for one tap slice: TAPS + 1 samples
  localparam int WIN_BITS = 8 * (TAPS + 1);

  // drain after run falls: pipeline plus the longest band delay
  localparam int DRAIN_CYCLES = 96;

endpackage
