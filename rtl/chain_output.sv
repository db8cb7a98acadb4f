// ---------------------------------------------------------------------------
// chain_output.sv : tx registers with valid gating
// ---------------------------------------------------------------------------

module chain_output
  import chain_arith_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic signed [OUTPUT_BITS-1:0] mixed_i,
  input  logic signed [OUTPUT_BITS-1:0] mixed_q,
  input  logic                          mixed_valid,
  output logic [2*OUTPUT_BITS-1:0]      tx_data,
  output logic                          tx_valid
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_data  <= '0;
      tx_valid <= 1'b0;
    end else begin
      tx_data  <= mixed_valid ? {mixed_i, mixed_q} : '0;
      tx_valid <= mixed_valid;
    end
  end

endmodule
