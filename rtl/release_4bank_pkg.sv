// ---------------------------------------------------------------------------
// release_4bank_pkg.sv : release constants of the four-bank derivative
// ---------------------------------------------------------------------------

package release_pkg;

  // Major release in bits 15:8 and minor in 7:0
  localparam logic [15:0] REVISION = 16'h0107;

endpackage
