// Sizes and constants used across the beamformer units.
package ttdbf_pkg;

  localparam int READ_LANES = 1;
  localparam int BANKS = 2 * READ_LANES;
  localparam int BANK_BITS = 3;
  localparam int MAX_DELAY = 432;
  localparam logic [7:0] VERSION = 8'h01;  // INFO.VERSION

endpackage
