// Shared sizes of the GNSS engine.
package gnss_pkg;

  localparam int FFT_WIDTH = 14;
  localparam int PRODUCT_SHIFT = 2 * FFT_WIDTH - 19;
  localparam int DETECT_SHIFT = (2 * FFT_WIDTH > 29) ? 2 * FFT_WIDTH - 29 : 0;

  localparam int CAPTURE_READ_LATENCY = 4;
  localparam int DETECT_READ_LATENCY = 4;

  localparam int SLOTS = 12;

endpackage
