// ---------------------------------------------------------------------------
// reset_phase_tb.sv : divider phase and cutover sample across resets
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module reset_phase_tb;

  localparam real DAC_PERIOD   = 0.8888;
  localparam real MAC_PERIOD   = 2.0;
  localparam real DRIVE_DELAY  = 0.1;
  localparam int  STIM_DEPTH   = 4096;
  localparam int  FIRST_EDGE   = 8;
  localparam int  END_CYCLES   = 3000;

  localparam logic [7:0] OP_END      = 8'h00;
  localparam logic [7:0] OP_WORD     = 8'h01;
  localparam logic [7:0] OP_WAIT_MAC = 8'h02;
  localparam logic [7:0] OP_STROBE   = 8'h03;
  localparam logic [7:0] OP_WAIT_DAC = 8'h07;

  logic        clk_dac;
  logic        clk_mac;
  logic        rst_dac_n;
  logic        rst_mac_n;
  logic [63:0] ing_data;
  logic        ing_valid;
  logic        ing_ready;
  logic        frm_strobe;
  logic        tx0_valid;
  logic        tx1_valid;

  logic [79:0] stimulus [STIM_DEPTH];
  string       case_file;
  int          seed;
  int          errors;

  realtime     mac_phase;
  realtime     release_edge_time;
  logic        released;
  int          half_rises;
  int          qtr_rises;
  int          first_half;
  int          first_qtr;
  int          strobe_edge;
  int          strobes_seen;
  int          cutover_edge;
  int          cutover_strobe;

  chitral_ulsw dut (
    .clk_dac    (clk_dac),
    .clk_mac    (clk_mac),
    .rst_dac_n  (rst_dac_n),
    .rst_mac_n  (rst_mac_n),
    .ing_data   (ing_data),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .sts_data   (),
    .sts_valid  (),
    .sts_ready  (1'b1),
    .frm_strobe (frm_strobe),
    .tx0_data   (),
    .tx0_valid  (tx0_valid),
    .tx1_data   (),
    .tx1_valid  (tx1_valid),
    .scan_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   ()
  );

  // ---------------------------------------------------------------------------
  // Clocks, clk_mac at a random phase
  // ---------------------------------------------------------------------------

  initial begin
    clk_dac = 1'b0;
    forever #(DAC_PERIOD / 2) clk_dac = !clk_dac;
  end

  initial begin
    clk_mac = 1'b0;
    #1;
    #(mac_phase);
    forever #(MAC_PERIOD / 2) clk_mac = !clk_mac;
  end

  // ---------------------------------------------------------------------------
  // Edges counted from E_r
  // ---------------------------------------------------------------------------
  // Edges are found from the time since E_r, not from a counter, so that the
  // gated clocks, which rise in the same time step as clk_dac, are counted
  // to the same edge.

  function automatic int edge_index();
    return int'(($realtime - release_edge_time) / DAC_PERIOD);
  endfunction

  always @(posedge clk_dac) begin
    if (rst_dac_n === 1'b1 && !released) begin
      released          = 1'b1;
      release_edge_time = $realtime;
    end
  end

  always @(posedge dut.u_clkgen.clk_half_root) begin
    if (released) begin
      if (half_rises == 0)
        first_half = edge_index();
      else if ((edge_index() - FIRST_EDGE) % 2 != 0)
        fail($sformatf("clk_half rises at E_r + %0d", edge_index()));
      half_rises++;
    end
  end

  always @(posedge dut.u_clkgen.clk_qtr_root) begin
    if (released) begin
      if (qtr_rises == 0)
        first_qtr = edge_index();
      else if ((edge_index() - FIRST_EDGE) % 4 != 0)
        fail($sformatf("clk_qtr rises at E_r + %0d", edge_index()));
      qtr_rises++;
      if (dut.strobe_seen === 1'b1) begin
        strobe_edge = edge_index();
        strobes_seen++;
        $display("T_s %0d at E_r + %0d", strobes_seen, strobe_edge);
      end
    end
  end

  // First valid sample of the new chain
  always @(posedge clk_dac) begin
    if (released && tx1_valid === 1'b1 && cutover_edge < 0) begin
      cutover_edge   = edge_index() - strobe_edge;
      cutover_strobe = strobes_seen;
    end
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("%t %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus player
  // ---------------------------------------------------------------------------

  task automatic next_mac();
    @(posedge clk_mac);
    #(DRIVE_DELAY);
  endtask

  task automatic play();
    logic [7:0]  operation;
    logic [63:0] data;
    for (int index = 0; index < STIM_DEPTH; index++) begin
      operation = stimulus[index][79:72];
      data      = stimulus[index][63:0];
      case (operation)
        OP_END:
          return;
        OP_WORD: begin
          logic taken;
          ing_data  = data;
          ing_valid = 1'b1;
          do begin
            @(posedge clk_mac);
            taken = ing_ready === 1'b1;
            #(DRIVE_DELAY);
          end while (!taken);
          ing_valid = 1'b0;
          ing_data  = '0;
        end
        OP_WAIT_MAC:
          repeat (data[31:0]) next_mac();
        OP_STROBE: begin
          frm_strobe = 1'b1;
          next_mac();
          frm_strobe = 1'b0;
        end
        OP_WAIT_DAC:
          repeat (data[31:0]) @(posedge clk_dac);
        default: begin
          fail($sformatf("stimulus line %0d: operation %02h is not played here", index, operation));
          return;
        end
      endcase
    end
    fail("stimulus has no END");
  endtask

  // ---------------------------------------------------------------------------
  // Resets released at random times, then the case
  // ---------------------------------------------------------------------------
  // rst_dac_n rises between 20 and 60 clk_dac cycles into the run and at
  // least 50 ps away from a clk_dac edge, and rst_mac_n rises up to 40 ns
  // away from it on either side.

  initial begin
    realtime dac_release;
    realtime mac_release;

    errors         = 0;
    released       = 1'b0;
    half_rises     = 0;
    qtr_rises      = 0;
    first_half     = -1;
    first_qtr      = -1;
    strobe_edge    = 0;
    strobes_seen   = 0;
    cutover_edge   = -1;
    cutover_strobe = 0;
    rst_dac_n      = 1'b0;
    rst_mac_n      = 1'b0;
    ing_data       = '0;
    ing_valid      = 1'b0;
    frm_strobe     = 1'b0;

    if (!$value$plusargs("case=%s", case_file)) begin
      $error("no +case= file given");
      $finish;
    end
    $readmemh(case_file, stimulus);

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    mac_phase   = ($urandom() % 2000) * 0.001;
    dac_release = (20 + $urandom() % 40) * DAC_PERIOD + 0.05 + ($urandom() % 789) * 0.001;
    mac_release = dac_release + (int'($urandom() % 80001) - 40000) * 0.001;
    if (mac_release < 1.0)
      mac_release = 1.0;

    fork
      begin
        #(dac_release);
        rst_dac_n = 1'b1;
      end
      begin
        #(mac_release);
        rst_mac_n = 1'b1;
      end
    join

    do next_mac(); while (ing_ready !== 1'b1);
    play();
    repeat (END_CYCLES) @(posedge clk_dac);

    if (first_half != FIRST_EDGE || first_qtr != FIRST_EDGE)
      fail($sformatf("divided clocks first rise at E_r + %0d (clk_half) and E_r + %0d (clk_qtr)", first_half, first_qtr));
    if (cutover_edge < 0)
      fail("the new chain sent no valid sample");

    $display("RESULT clk_half E_r + %0d, clk_qtr E_r + %0d, new chain's first sample T_s + %0d after strobe %0d",
             first_half, first_qtr, cutover_edge, cutover_strobe);
    $display("SEED %0d clk_mac phase %0.3f ns, rst_dac_n released at %0.3f ns, rst_mac_n at %0.3f ns", seed, mac_phase,
             dac_release, mac_release);
    if (errors == 0)
      $display("PHASE PASS");
    else
      $error("PHASE FAIL: %0d faults", errors);
    $finish;
  end

endmodule
