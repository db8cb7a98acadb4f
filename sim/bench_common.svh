// ---------------------------------------------------------------------------
// bench_common.svh : ports, instance and clocks of the sim benches
// ---------------------------------------------------------------------------

  localparam real MAC_PERIOD  = 2.0;
  localparam real SAMPLE_LEAD = 0.05;
  localparam real DRIVE_DELAY = 0.1;

  // clk_dac period in ns, from +period_ns= where a grade gives it. It is set
  // in its declaration, so that every initial block reads the grade's value.
  function automatic real period_option();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.888889;
    else if (!(period > 0.1))
      $fatal(1, "+period_ns= gives no usable clk_dac period");
    return period;
  endfunction

  real dac_period = period_option();

  initial
    $display("PERIODS clk_dac %0.6f ns, clk_mac %0.3f ns", dac_period, MAC_PERIOD);

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        clk_dac;
  logic        clk_mac;
  logic        rst_dac_n;
  logic        rst_mac_n;
  logic [63:0] ing_data;
  logic        ing_valid;
  wire         ing_ready;
  wire  [31:0] sts_data;
  wire         sts_valid;
  logic        sts_ready;
  logic        frm_strobe;
  wire  [23:0] tx0_data;
  wire         tx0_valid;
  wire  [23:0] tx1_data;
  wire         tx1_valid;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  chitral_ulsw dut (
    .clk_dac    (clk_dac),
    .clk_mac    (clk_mac),
    .rst_dac_n  (rst_dac_n),
    .rst_mac_n  (rst_mac_n),
    .ing_data   (ing_data),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .sts_data   (sts_data),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .frm_strobe (frm_strobe),
    .tx0_data   (tx0_data),
    .tx0_valid  (tx0_valid),
    .tx1_data   (tx1_data),
    .tx1_valid  (tx1_valid),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Edges are placed at absolute times, so rounding to the time precision
  // never drifts the two clocks apart. dac_edges counts clk_dac rising edges
  // and steps just before each one, so the gated clocks, which rise in the
  // same time step, read the same count.
  //
  // clk_mac rises at mac_phase + MAC_PERIOD / 2 and every period after it.
  // The bench samples the clk_mac side at mac_sample, just before each rising
  // edge, and drives it at mac_drive, just after, inside the input delay of
  // the link ports.

  int      dac_edges      = 0;
  realtime mac_phase      = -1.0;
  logic    mac_sample     = 1'b0;
  logic    mac_drive      = 1'b0;
  realtime mac_drive_time = -1.0;

  initial begin : dac_clock
    clk_dac = 1'b0;
    forever begin
      #((dac_edges + 0.5) * dac_period - $realtime);
      dac_edges = dac_edges + 1;
      clk_dac   = 1'b1;
      #(dac_edges * dac_period - $realtime);
      clk_dac   = 1'b0;
    end
  end

  initial begin : mac_clock
    realtime rise;
    int      count;
    clk_mac = 1'b0;
    wait (mac_phase >= 0.0);
    for (count = 0; ; count++) begin
      rise = mac_phase + (count + 0.5) * MAC_PERIOD;
      #(rise - SAMPLE_LEAD - $realtime);
      mac_sample = 1'b1;
      #(rise - $realtime);
      mac_sample = 1'b0;
      clk_mac    = 1'b1;
      #(rise + DRIVE_DELAY - $realtime);
      mac_drive_time = $realtime;
      mac_drive      = 1'b1;
      #(rise + MAC_PERIOD / 2.0 - $realtime);
      clk_mac   = 1'b0;
      mac_drive = 1'b0;
    end
  end

  // The next operation on the clk_mac side starts at a drive point.
  task automatic align_mac();
    if ($realtime != mac_drive_time)
      @(posedge mac_drive);
  endtask

  // Link operations of the stimulus players
  // One word is held until the block takes it, each from a drive point.
  task automatic send_word(input logic [63:0] data);
    bit taken;
    align_mac();
    ing_data  = data;
    ing_valid = 1'b1;
    do begin
      @(posedge mac_sample);
      taken = ing_ready === 1'b1;
      @(posedge mac_drive);
    end while (!taken);
    ing_valid = 1'b0;
    ing_data  = '0;
  endtask

  task automatic wait_mac(input int unsigned cycles);
    align_mac();
    repeat (cycles) @(posedge mac_drive);
  endtask

  task automatic pulse_strobe();
    align_mac();
    frm_strobe = 1'b1;
    @(posedge mac_drive);
    frm_strobe = 1'b0;
  endtask

  // Both resets asserted, the links idle and the test inputs low
  task automatic hold_in_reset();
    rst_dac_n  = 1'b0;
    rst_mac_n  = 1'b0;
    ing_data   = '0;
    ing_valid  = 1'b0;
    sts_ready  = 1'b1;
    frm_strobe = 1'b0;
    scan_clk   = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
  endtask
