// ---------------------------------------------------------------------------
// macro_access_tb.sv : macro accesses and register activity of a case
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module macro_access_tb;

  localparam int BANKS = 8;
  localparam int MAPS  = 2;

  chitral_ulsw_tb bench ();

  // ---------------------------------------------------------------------------
  // Clock edges
  // ---------------------------------------------------------------------------

  longint qtr_edges;
  longint mac_edges;
  longint dac_edges;
  longint chain_qtr_edges  [2];
  longint chain_half_edges [2];
  longint chain_dac_edges  [2];

  always @(posedge bench.dut.clk_qtr_root)
    qtr_edges++;

  always @(posedge bench.dut.clk_mac_root)
    mac_edges++;

  always @(posedge bench.clk_dac)
    dac_edges++;

  // ---------------------------------------------------------------------------
  // Macro accesses
  // ---------------------------------------------------------------------------

  // Sampled at each clk_qtr edge before the edge's own updates, as the
  // macros take them
  longint bank_reads  [BANKS];
  longint bank_writes [BANKS];
  longint map_reads   [MAPS];
  longint map_writes  [MAPS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always @(posedge bench.dut.clk_qtr_root) begin
      if (bench.dut.u_replay.u_bank[bank].u_macro.ce_in === 1'b1) begin
        if (bench.dut.u_replay.u_bank[bank].u_macro.we_in === 1'b1)
          bank_writes[bank]++;
        else
          bank_reads[bank]++;
      end
    end
  end

  for (genvar map = 0; map < MAPS; map++) begin : g_map
    always @(posedge bench.dut.clk_qtr_root) begin
      if (bench.dut.u_seqmap.u_map[map].u_macro.ce_in === 1'b1) begin
        if (bench.dut.u_seqmap.u_map[map].u_macro.we_in === 1'b1)
          map_writes[map]++;
        else
          map_reads[map]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Chain clocks and roles
  // ---------------------------------------------------------------------------

  // Each clk_qtr cycle of a chain whose clocks run is put in one role: the
  // reset flush, serving, armed toward it before its first frame, or the
  // drain after a cutover away from it.
  longint chain_flush   [2];
  longint chain_serving [2];
  longint chain_armed   [2];
  longint chain_drain   [2];
  longint tx_valid_dac  [2];

  for (genvar chain = 0; chain < 2; chain++) begin : g_chain
    always @(posedge bench.dut.chain_clk_qtr[chain])
      chain_qtr_edges[chain]++;

    always @(posedge bench.dut.chain_clk_half[chain])
      chain_half_edges[chain]++;

    always @(posedge bench.dut.chain_clk_dac[chain]) begin
      chain_dac_edges[chain]++;
      if ((chain == 0 ? bench.dut.tx0_valid : bench.dut.tx1_valid) === 1'b1)
        tx_valid_dac[chain]++;
    end

    always @(posedge bench.dut.chain_clk_qtr[chain]) begin
      if (bench.dut.u_clkgen.flushing === 1'b1)
        chain_flush[chain]++;
      else if (bench.dut.serving === 1'(chain))
        chain_serving[chain]++;
      else if (bench.dut.armed === 1'b1)
        chain_armed[chain]++;
      else
        chain_drain[chain]++;
    end
  end

  // ---------------------------------------------------------------------------
  // Register groups
  // ---------------------------------------------------------------------------

  // For each group: the edges of its clock, the edges on which its load
  // enable is high, and the edges on which at least one of its registers
  // takes a new value (D differs from Q).
  typedef enum int {
    CONFIG,
    FRAME_PARAMS0,
    FRAME_PARAMS1,
    READ_SELECT,
    READER_BUFFER0,
    READER_BUFFER1,
    ENTRY_VALID,
    INGEST_FIFO,
    STATUS_FIFO,
    GROUPS
  } group_t;

  longint group_edges   [GROUPS];
  longint group_enabled [GROUPS];
  longint group_changed [GROUPS];

  function automatic void tally(input group_t group, input logic enabled, input logic changed);
    group_edges[group]++;
    if (enabled === 1'b1)
      group_enabled[group]++;
    if (changed === 1'b1)
      group_changed[group]++;
  endfunction

  // A group's value is sampled at each edge before the edge's own updates,
  // so a change is seen one edge after the edge that made it.
  logic [115:0] config_before;
  logic [5:0]   select_before;
  logic [127:0] valid_before;
  logic [53:0]  params_before [2];
  logic [63:0]  buffer_before [2];

  always @(posedge bench.dut.clk_qtr_root) begin
    if (bench.dut.reset_qtr_n === 1'b1) begin
      tally(CONFIG, bench.dut.register_write,
            {bench.dut.u_config.frequency, bench.dut.u_config.advance, bench.dut.u_config.gain} !== config_before);
      tally(READ_SELECT, |bench.dut.read_enable, bench.dut.u_replay.read_select !== select_before);
      tally(ENTRY_VALID, bench.dut.u_seqmap.write_enable || bench.dut.u_seqmap.clear_enable,
            bench.dut.u_seqmap.entry_valid !== valid_before);
      tally(STATUS_FIFO, bench.dut.u_status.u_link.u_fifo.write_transfer,
            bench.dut.u_status.u_link.u_fifo.write_transfer &&
            bench.dut.u_status.u_link.u_fifo.storage[bench.dut.u_status.u_link.u_fifo.write_address] !==
            bench.dut.u_status.u_link.u_fifo.wr_data);
    end
    config_before = {bench.dut.u_config.frequency, bench.dut.u_config.advance, bench.dut.u_config.gain};
    select_before = bench.dut.u_replay.read_select;
    valid_before  = bench.dut.u_seqmap.entry_valid;
  end

  // Registers of the chains, on each chain's own clk_qtr
  always @(posedge bench.dut.chain_clk_qtr[0]) begin
    if (bench.dut.reset_qtr_n === 1'b1) begin
      tally(FRAME_PARAMS0, bench.dut.start[0],
            {bench.dut.u_chain0.frame_gain, bench.dut.u_chain0.frame_delay, bench.dut.u_chain0.frame_frequency} !==
            params_before[0]);
      tally(READER_BUFFER0, bench.dut.u_chain0.u_reader.fetch_word,
            bench.dut.u_chain0.u_reader.buffer_word !== buffer_before[0]);
    end
    params_before[0] = {bench.dut.u_chain0.frame_gain, bench.dut.u_chain0.frame_delay, bench.dut.u_chain0.frame_frequency};
    buffer_before[0] = bench.dut.u_chain0.u_reader.buffer_word;
  end

  always @(posedge bench.dut.chain_clk_qtr[1]) begin
    if (bench.dut.reset_qtr_n === 1'b1) begin
      tally(FRAME_PARAMS1, bench.dut.start[1],
            {bench.dut.u_chain1.frame_gain, bench.dut.u_chain1.frame_delay, bench.dut.u_chain1.frame_frequency} !==
            params_before[1]);
      tally(READER_BUFFER1, bench.dut.u_chain1.u_reader.fetch_word,
            bench.dut.u_chain1.u_reader.buffer_word !== buffer_before[1]);
    end
    params_before[1] = {bench.dut.u_chain1.frame_gain, bench.dut.u_chain1.frame_delay, bench.dut.u_chain1.frame_frequency};
    buffer_before[1] = bench.dut.u_chain1.u_reader.buffer_word;
  end

  // Ingest FIFO on clk_mac
  always @(posedge bench.dut.clk_mac_root) begin
    if (bench.dut.reset_mac_n === 1'b1) begin
      tally(INGEST_FIFO, bench.dut.u_ingest.u_link.u_fifo.write_transfer,
            bench.dut.u_ingest.u_link.u_fifo.write_transfer &&
            bench.dut.u_ingest.u_link.u_fifo.storage[bench.dut.u_ingest.u_link.u_fifo.write_address] !==
            bench.dut.u_ingest.u_link.u_fifo.wr_data);
    end
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  final begin
    $display("ACCESS run_ns %0.3f", $realtime);
    $display("ACCESS clocks clk_dac %0d clk_qtr %0d clk_mac %0d", dac_edges, qtr_edges, mac_edges);
    for (int bank = 0; bank < BANKS; bank++)
      $display("ACCESS macro u_replay.u_bank[%0d].u_macro reads %0d writes %0d", bank, bank_reads[bank], bank_writes[bank]);
    for (int map = 0; map < MAPS; map++)
      $display("ACCESS macro u_seqmap.u_map[%0d].u_macro reads %0d writes %0d", map, map_reads[map], map_writes[map]);
    for (int chain = 0; chain < 2; chain++) begin
      $display("ACCESS chain %0d edges clk_qtr %0d clk_half %0d clk_dac %0d tx_valid %0d", chain,
               chain_qtr_edges[chain], chain_half_edges[chain], chain_dac_edges[chain], tx_valid_dac[chain]);
      $display("ACCESS chain %0d roles flush %0d serving %0d armed %0d drain %0d", chain,
               chain_flush[chain], chain_serving[chain], chain_armed[chain], chain_drain[chain]);
    end
    for (int group = 0; group < GROUPS; group++)
      $display("ACCESS group %s edges %0d enabled %0d changed %0d", group_t'(group).name(),
               group_edges[group], group_enabled[group], group_changed[group]);
  end

endmodule
