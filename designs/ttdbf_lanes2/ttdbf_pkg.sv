// Sizes and constants of the two-lane derivative ttdbf_lanes2. It replaces rtl/ttdbf_pkg.sv in the derivative's
// design description (designs/ttdbf_lanes2.json) and differs from it only in READ_LANES, so the release's RTL files
// stay as they are.
package ttdbf_pkg;

  localparam int READ_LANES = 2;
  localparam int BANKS = 2 * READ_LANES;
  localparam int BANK_BITS = 3;
  localparam int MAX_DELAY = 432;
  localparam logic [7:0] VERSION = 8'h01;  // INFO.VERSION

endpackage
