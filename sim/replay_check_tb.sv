// ---------------------------------------------------------------------------
// replay_check_tb.sv : four-bank replay reads against flat banks
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module replay_check_tb;

  localparam int SLOTS        = 8;
  localparam int WORDS        = 256;
  localparam int SOURCES      = 3;
  localparam int SHOWN_ERRORS = 20;

  chitral_ulsw_tb bench ();

  // ---------------------------------------------------------------------------
  // Flat reference banks
  // ---------------------------------------------------------------------------

  // Each read is answered as release 1.6's eight banks answer it: the word
  // last written to the slot and address, shown for the cycle after the
  // read. Everything is sampled at a clk_qtr edge before the edge's updates.
  logic [63:0]       reference [SLOTS][WORDS];
  logic [1:0]        expect_valid;
  logic [1:0][63:0]  expect_word;
  logic [1:0][2:0]   expect_slot;
  logic [1:0][7:0]   expect_address;
  logic [1:0]        held_valid;
  logic [1:0][63:0]  held_word;

  longint cycles;
  longint checked;
  longint errors;

  task automatic report(input string text);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("REPLAY FAIL %0.3f ns cycle %0d: %s", $realtime, cycles, text);
  endtask

  always @(posedge bench.dut.clk_qtr_root) begin
    cycles++;
    tally();
    for (int port = 0; port < 2; port++) begin
      if (expect_valid[port]) begin
        checked++;
        if (bench.dut.read_data[port] !== expect_word[port])
          report($sformatf("reader %0d slot %0d word %0d reads %h, expected %h", port, expect_slot[port],
                           expect_address[port], bench.dut.read_data[port], expect_word[port]));
      end
      held_valid[port] = expect_valid[port];
      held_word[port]  = bench.dut.read_data[port];
      expect_valid[port]   = bench.dut.reset_qtr_n === 1'b1 && bench.dut.read_enable[port] === 1'b1;
      expect_slot[port]    = bench.dut.read_slot[port];
      expect_address[port] = bench.dut.read_address[port];
      expect_word[port]    = reference[expect_slot[port]][expect_address[port]];
    end
    if (bench.dut.write_enable === 1'b1)
      reference[bench.dut.parser_slot][bench.dut.write_address] = bench.dut.write_data;
  end

  // The chains take the word on their own gated clk_qtr, so the word must
  // also stand after the edge that ends its cycle.
  always @(negedge bench.dut.clk_qtr_root) begin
    for (int port = 0; port < 2; port++) begin
      if (held_valid[port] && bench.dut.read_data[port] !== held_word[port])
        report($sformatf("reader %0d word changes at the edge that takes it, %h to %h", port,
                         held_word[port], bench.dut.read_data[port]));
      held_valid[port] = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Fetch waits, row margins and the write queue
  // ---------------------------------------------------------------------------

  int     wait_cycles   [SOURCES];
  int     wait_longest  [SOURCES];
  longint grants        [SOURCES];
  longint queued_waits;
  longint deferred_writes;
  longint posts;
  int     queue_most;
  longint fill_cycle    [SOURCES];
  longint margin_least  [SOURCES];
  longint margin_count  [SOURCES];

  logic [SOURCES-1:0] pending;

  initial begin
    for (int source = 0; source < SOURCES; source++) begin
      margin_least[source] = 1000000;
      fill_cycle[source]   = -1000000;
    end
  end

  // Called at each clk_qtr edge ahead of the read checks, so that both see
  // the same cycle.
  task automatic tally();
    if (bench.dut.reset_qtr_n === 1'b1) begin
      pending = {bench.dut.u_replay.reader_pending, bench.dut.u_replay.first_pending};
      for (int source = 0; source < SOURCES; source++) begin
        if (bench.dut.u_replay.grant[source] === 1'b1) begin
          grants[source]++;
          if (wait_cycles[source] + 1 > wait_longest[source])
            wait_longest[source] = wait_cycles[source] + 1;
          wait_cycles[source] = 0;
        end else if (pending[source] === 1'b1) begin
          wait_cycles[source]++;
          if (bench.dut.u_replay.request_queued[source] === 1'b1)
            queued_waits++;
        end
        // The row reaches its register at the end of this cycle.
        if (bench.dut.u_replay.fill_target[source] === 1'b1)
          fill_cycle[source] = cycles;
      end

      // A row must stand in its register in the cycle of the read that
      // uses it, and the first row in the cycle that shows word 0.
      for (int port = 0; port < 2; port++) begin
        if (bench.dut.read_enable[port] === 1'b1 && bench.dut.read_address[port][0] === 1'b0 &&
            bench.dut.read_address[port] !== 8'd0) begin
          margin_count[1 + port]++;
          if (cycles - fill_cycle[1 + port] < margin_least[1 + port])
            margin_least[1 + port] = cycles - fill_cycle[1 + port];
          if (cycles - fill_cycle[1 + port] < 1)
            report($sformatf("reader %0d reads word %0d before its row is filled", port,
                             bench.dut.read_address[port]));
        end
        if (expect_valid[port] && expect_address[port] == 8'd0) begin
          margin_count[0]++;
          if (cycles - fill_cycle[0] < margin_least[0])
            margin_least[0] = cycles - fill_cycle[0];
        end
      end

      if (bench.dut.u_replay.queue_valid[0] === 1'b1 && bench.dut.u_replay.head_written !== 1'b1)
        deferred_writes++;
      if (bench.dut.u_replay.post === 1'b1) begin
        posts++;
        if (bench.dut.u_replay.queue_valid[1] === 1'b1 && bench.dut.u_replay.head_written !== 1'b1)
          report("a post meets a full write queue");
      end
      if (bench.dut.u_replay.queue_valid[1] === 1'b1 && queue_most < 2)
        queue_most = 2;
      else if (bench.dut.u_replay.queue_valid[0] === 1'b1 && queue_most < 1)
        queue_most = 1;
    end else begin
      for (int source = 0; source < SOURCES; source++)
        wait_cycles[source] = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  final begin
    $display("REPLAY reads %0d checked over %0d clk_qtr cycles", checked, cycles);
    for (int source = 0; source < SOURCES; source++)
      $display("REPLAY source %0d grants %0d longest wait %0d least margin %0d over %0d reads", source,
               grants[source], wait_longest[source], margin_least[source], margin_count[source]);
    $display("REPLAY queue posts %0d deferred writes %0d queued waits %0d most entries %0d",
             posts, deferred_writes, queued_waits, queue_most);
    if (errors != 0) begin
      $display("REPLAY FAIL %0d errors", errors);
      $error("replay check failed");
    end else if (checked == 0) begin
      $display("REPLAY FAIL no read checked");
      $error("replay check failed");
    end else begin
      $display("REPLAY PASS");
    end
  end

endmodule
