// ---------------------------------------------------------------------------
// ram_64x28.sv : wrapper of one 64x28 sequence map macro
// ---------------------------------------------------------------------------

module ram_64x28 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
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

  fakeram7_64x28 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (gated_clk),
    .ce_in   (enable)
  );

endmodule
