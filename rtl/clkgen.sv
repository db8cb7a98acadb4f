// ---------------------------------------------------------------------------
// clkgen.sv : root clock gates, dividers, test muxes and resets
// ---------------------------------------------------------------------------

module clkgen (
  input  logic       clk_dac,
  input  logic       clk_mac,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_dac_n,
  input  logic       rst_mac_n,
  input  logic [1:0] chain_on,

  output logic       clk_qtr_root,
  output logic       clk_mac_root,
  output logic [1:0] chain_clk_dac,
  output logic [1:0] chain_clk_half,
  output logic [1:0] chain_clk_qtr,

  output logic       reset_dac_n,
  output logic       reset_half_n,
  output logic       reset_qtr_n,
  output logic       reset_mac_n,
  output logic       converter_reset_mac
);

  logic       gated_dac;
  logic       gated_half;
  logic       gated_qtr;
  logic       clk_dac_root;
  logic       clk_half_root;

  logic       enable_dac;
  logic       enable_half;
  logic       enable_qtr;
  logic       dac_sync_n;
  logic [1:0] phase;
  logic [3:0] step;
  logic       release_all;

  logic [6:0] flush_count;
  logic       flushing;
  logic [1:0] chain_enable_dac;
  logic [1:0] chain_enable_half;
  logic [1:0] chain_enable_qtr;

  logic       converter_caught_mac;
  logic       converter_up_mac;
  logic       release_mac;

  // ---------------------------------------------------------------------------
  // Root gates and test multiplexers
  // ---------------------------------------------------------------------------
  // The three gates are equal cells on the clk_dac port, so the divided clocks
  // leave the root with the same delay as clk_dac.

  clock_gate u_gate_dac (
    .clk_in      (clk_dac),
    .enable      (enable_dac),
    .test_enable (scan_en),
    .clk_out     (gated_dac)
  );

  clock_gate u_gate_half (
    .clk_in      (clk_dac),
    .enable      (enable_half),
    .test_enable (scan_en),
    .clk_out     (gated_half)
  );

  clock_gate u_gate_qtr (
    .clk_in      (clk_dac),
    .enable      (enable_qtr),
    .test_enable (scan_en),
    .clk_out     (gated_qtr)
  );

  clock_mux u_mux_dac (
    .clk_func    (gated_dac),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_dac_root)
  );

  clock_mux u_mux_half (
    .clk_func    (gated_half),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_half_root)
  );

  clock_mux u_mux_qtr (
    .clk_func    (gated_qtr),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_qtr_root)
  );

  clock_mux u_mux_mac (
    .clk_func    (clk_mac),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_mac_root)
  );

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  reset_sync u_reset_dac (
    .clk           (clk_dac_root),
    .reset_async_n (rst_dac_n),
    .test_mode     (test_mode),
    .reset_sync_n  (dac_sync_n)
  );

  reset_sync u_reset_mac (
    .clk           (clk_mac_root),
    .reset_async_n (rst_mac_n),
    .test_mode     (test_mode),
    .reset_sync_n  (reset_mac_n)
  );

  // rst_dac_n clears this synchronizer at once, so a fall of any length is
  // caught. Its output changes inside a clk_mac cycle and is therefore only
  // taken through the two flops below: the MAC side sees a converter reset on
  // clk_mac edges, so ing_ready, sts_valid and sts_data change only after an
  // edge, and the MAC and the packet count see each transfer alike.
  reset_sync u_reset_converter_mac (
    .clk           (clk_mac_root),
    .reset_async_n (rst_dac_n),
    .test_mode     (test_mode),
    .reset_sync_n  (converter_caught_mac)
  );

  sync_bit u_converter_mac_sync (
    .clk      (clk_mac_root),
    .reset_n  (1'b1),
    .data_in  (converter_caught_mac),
    .data_out (converter_up_mac)
  );

  // ---------------------------------------------------------------------------
  // Divider and reset sequence
  // ---------------------------------------------------------------------------
  // The clk_dac gate's enable register opens the gate whatever its power-up
  // value: rst_dac_n sets it asynchronously, and it is clocked by the clk_dac
  // port, because a simulation that starts with rst_dac_n already low sees no
  // edge to set it, and a register on its own gated clock would then keep the
  // gate closed for good. It is kept out of scan.
  always_ff @(posedge clk_dac or negedge rst_dac_n) begin
    if (!rst_dac_n) begin
      enable_dac <= 1'b1;
    end else begin
      enable_dac <= 1'b1;
    end
  end

  // Counted from E_r, the first clk_dac edge after rst_dac_n rises, phase
  // and step hold (k - 1) mod 4 and (k - 1) div 4 after edge E_r + k. The
  // divided clocks first rise at E_r + 8, and the release flag rises on edge
  // E_r + 40, so the divided domains see eight clk_qtr edges in reset before
  // the release edge.
  always_ff @(posedge clk_dac_root) begin
    if (!dac_sync_n) begin
      phase       <= 2'd0;
      step        <= 4'd0;
      release_all <= 1'b0;
      enable_half <= 1'b0;
      enable_qtr  <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3 && !release_all)
        step <= step + 4'd1;
      if (step == 4'd9 && phase == 2'd2)
        release_all <= 1'b1;
      enable_half <= step != 4'd0 && phase[0];
      enable_qtr  <= step != 4'd0 && phase == 2'd1;
    end
  end

  assign reset_dac_n  = release_all;
  assign reset_half_n = release_all;
  assign reset_qtr_n  = release_all;

  // Converter reset seen in clk_mac: asserted at the second or third clk_mac
  // edge after rst_dac_n falls and released once the release flag has crossed
  sync_bit u_release_sync (
    .clk      (clk_mac_root),
    .reset_n  (converter_up_mac),
    .data_in  (release_all),
    .data_out (release_mac)
  );

  assign converter_reset_mac = !(converter_up_mac && release_mac);

  // ---------------------------------------------------------------------------
  // Chain gates
  // ---------------------------------------------------------------------------
  // Each enable is registered in its gated clock's own domain and held open
  // while the converter side is in reset. The hold ends on a clk_qtr edge,
  // as chain_on changes do, so every chain clock stops and restarts on whole
  // clk_qtr cycles and keeps its phase.

  // The chains' data registers have no reset. Both chains' clocks therefore
  // stay on for a drain's length after the release, so that every pipeline
  // runs on zeros before a chain is first armed. STATE does not show it.
  always_ff @(posedge clk_qtr_root) begin
    if (!release_all) begin
      flush_count <= 7'(chitral_pkg::DRAIN_CYCLES);
    end else if (flush_count != 7'd0) begin
      flush_count <= flush_count - 7'd1;
    end
  end

  assign flushing = !release_all || flush_count != 7'd0;

  always_ff @(posedge clk_dac_root) begin
    chain_enable_dac <= chain_on | {2{flushing}};
  end

  always_ff @(posedge clk_half_root) begin
    chain_enable_half <= chain_on | {2{flushing}};
  end

  always_ff @(posedge clk_qtr_root) begin
    chain_enable_qtr <= chain_on | {2{flushing}};
  end

  clock_gate u_gate_chain0_dac (
    .clk_in      (clk_dac_root),
    .enable      (chain_enable_dac[0]),
    .test_enable (scan_en),
    .clk_out     (chain_clk_dac[0])
  );

  clock_gate u_gate_chain0_half (
    .clk_in      (clk_half_root),
    .enable      (chain_enable_half[0]),
    .test_enable (scan_en),
    .clk_out     (chain_clk_half[0])
  );

  clock_gate u_gate_chain0_qtr (
    .clk_in      (clk_qtr_root),
    .enable      (chain_enable_qtr[0]),
    .test_enable (scan_en),
    .clk_out     (chain_clk_qtr[0])
  );

  clock_gate u_gate_chain1_dac (
    .clk_in      (clk_dac_root),
    .enable      (chain_enable_dac[1]),
    .test_enable (scan_en),
    .clk_out     (chain_clk_dac[1])
  );

  clock_gate u_gate_chain1_half (
    .clk_in      (clk_half_root),
    .enable      (chain_enable_half[1]),
    .test_enable (scan_en),
    .clk_out     (chain_clk_half[1])
  );

  clock_gate u_gate_chain1_qtr (
    .clk_in      (clk_qtr_root),
    .enable      (chain_enable_qtr[1]),
    .test_enable (scan_en),
    .clk_out     (chain_clk_qtr[1])
  );

endmodule
