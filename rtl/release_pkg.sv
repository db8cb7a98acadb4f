// ---------------------------------------------------------------------------
// release_pkg.sv : release constants of release 1.6
// ---------------------------------------------------------------------------

package release_pkg;

  // Major release in bits 15:8 and minor in 7:0
  localparam logic [15:0] REVISION = 16'h0106;

endpackage
