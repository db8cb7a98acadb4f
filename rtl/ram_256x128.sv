// ---------------------------------------------------------------------------
// ram_256x128.sv : wrapper of one 256x128 replay bank macro
// ---------------------------------------------------------------------------

module ram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic gated_clk;

  // The macro's clock pin pays its clock energy on every edge, whatever
  // ce_in is, so the clock only reaches it in a cycle that reads or writes.
  clock_gate u_gate (
    .clk_in      (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .clk_out     (gated_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (gated_clk),
    .ce_in   (enable)
  );

endmodule
