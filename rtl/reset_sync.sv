// ---------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer, asynchronous assertion
// ---------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_async_n,
  input  logic test_mode,
  output logic reset_sync_n
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk or negedge reset_async_n) begin
    if (!reset_async_n) begin
      stage_first <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_last  <= stage_first;
    end
  end

  // Shift mode holds every synchronous reset inactive
  assign reset_sync_n = stage_last | test_mode;

endmodule
