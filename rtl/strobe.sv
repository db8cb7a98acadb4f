// ---------------------------------------------------------------------------
// strobe.sv : frame strobe capture and toggle synchronizer
// ---------------------------------------------------------------------------

module strobe (
  input  logic clk_mac,
  input  logic reset_mac_n,
  input  logic converter_reset_mac,
  input  logic frm_strobe,

  input  logic clk_qtr,
  input  logic reset_qtr_n,
  output logic strobe_seen
);

  logic toggle;
  logic toggle_seen;
  logic toggle_taken;

  // Capture
  // A MAC reset only stops the capture. Clearing the toggle there would be
  // seen in clk_qtr as a strobe, and clk_qtr has no view of that reset.
  always_ff @(posedge clk_mac) begin
    if (converter_reset_mac) begin
      toggle <= 1'b0;
    end else if (reset_mac_n && frm_strobe) begin
      toggle <= !toggle;
    end
  end

  sync_bit u_toggle_sync (
    .clk      (clk_qtr),
    .reset_n  (1'b1),
    .data_in  (toggle),
    .data_out (toggle_seen)
  );

  // Edge detect
  // The taken copy follows through a converter reset, so the cleared toggle
  // is absorbed there and no strobe leaves the reset.
  always_ff @(posedge clk_qtr) begin
    toggle_taken <= toggle_seen;
  end

  assign strobe_seen = reset_qtr_n && toggle_seen != toggle_taken;

endmodule
