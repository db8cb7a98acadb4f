// ---------------------------------------------------------------------------
// status.sv : status word merge, overflow count and status link
// ---------------------------------------------------------------------------

module status (
  input  logic             clk_qtr,
  input  logic             reset_qtr_n,
  input  logic             clk_mac,
  input  logic             reset_mac_n,
  input  logic             converter_reset_mac,

  input  logic             parser_valid,
  input  logic [31:0]      parser_word,
  input  logic             overflow_read,
  input  logic [2:0]       event_valid,
  input  logic [2:0][31:0] event_word,
  output logic [15:0]      overflow,

  output logic [31:0]      sts_data,
  output logic             sts_valid,
  input  logic             sts_ready
);

  localparam int SOURCES = 4;
  localparam int DEPTH   = 4;

  logic [SOURCES-1:0]       arrive_valid;
  logic [SOURCES-1:0][31:0] arrive_word;
  logic [DEPTH-1:0][31:0]   entry;
  logic [DEPTH-1:0][31:0]   entry_next;
  logic [2:0]               count;
  logic [2:0]               count_next;
  logic [2:0]               lost;
  logic                     pop;
  logic                     drop;
  logic [16:0]              dropped_total;
  logic                     overflow_clear;
  logic                     status_ready;
  logic                     mac_reset_seen;
  logic                     link_held;
  logic                     blocked;

  // ---------------------------------------------------------------------------
  // MAC reset hold
  // ---------------------------------------------------------------------------

  // A MAC reset clears the link FIFO, and words that arise meanwhile, the
  // aborted frame's event among them, must wait for the link rather than be
  // dropped. The hold starts with the reset seen in clk_qtr, which comes
  // before the FIFO's own clear, and ends when the FIFO takes words again.
  sync_bit u_mac_reset_sync (
    .clk      (clk_qtr),
    .reset_n  (reset_qtr_n),
    .data_in  (!reset_mac_n),
    .data_out (mac_reset_seen)
  );

  always_ff @(posedge clk_qtr) begin
    if (!reset_qtr_n) begin
      link_held <= 1'b0;
    end else begin
      link_held <= blocked && !status_ready;
    end
  end

  assign blocked = mac_reset_seen || link_held;

  // ---------------------------------------------------------------------------
  // Merge queue
  // ---------------------------------------------------------------------------

  // Words that arise in one cycle enter in source order: parser, strobe,
  // start, cutover done. At most four arise in one cycle, and strobes come
  // every fourth cycle at most and starts every 32nd, so the queue fills
  // only while the link is held.
  assign arrive_valid = {event_valid, parser_valid};
  assign arrive_word  = {event_word, parser_word};
  assign pop          = count != 3'd0 && !blocked;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      if (pop && index < DEPTH - 1) begin
        entry_next[index] = entry[index + 1];
      end else begin
        entry_next[index] = entry[index];
      end
    end
    count_next = count - 3'(pop);
    lost       = 3'd0;
    for (int source = 0; source < SOURCES; source++) begin
      if (arrive_valid[source]) begin
        if (count_next == 3'(DEPTH)) begin
          lost = lost + 3'd1;
        end else begin
          entry_next[count_next[1:0]] = arrive_word[source];
          count_next                  = count_next + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    entry <= entry_next;
  end

  always_ff @(posedge clk_qtr) begin
    if (!reset_qtr_n) begin
      count <= 3'd0;
    end else begin
      count <= count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Overflow count
  // ---------------------------------------------------------------------------

  // The head leaves every cycle that the link is not held, so a word that
  // finds the link FIFO full is dropped here and counted, as are words that
  // find the queue full while the link is held.
  assign drop = pop && !status_ready;

  // A read of OVERFLOW clears the count in the cycle that its read-back word,
  // which holds the count, enters the merge queue. The parser's word comes
  // first, so it is lost only if the queue stays full after this cycle's
  // departure; it then clears nothing and is counted. Drops of the clearing
  // cycle count toward the next read.
  assign overflow_clear = overflow_read && !(count == 3'(DEPTH) && !pop);

  assign dropped_total = {1'b0, overflow_clear ? 16'd0 : overflow} + 17'(drop) + 17'(lost);

  always_ff @(posedge clk_qtr) begin
    if (!reset_qtr_n) begin
      overflow <= 16'd0;
    end else begin
      overflow <= dropped_total[16] ? 16'hFFFF : dropped_total[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Status link
  // ---------------------------------------------------------------------------

  status_link u_link (
    .clk_qtr             (clk_qtr),
    .reset_qtr_n         (reset_qtr_n),
    .status_word         (entry[0]),
    .status_valid        (pop),
    .status_ready        (status_ready),
    .clk_mac             (clk_mac),
    .reset_mac_n         (reset_mac_n),
    .converter_reset_mac (converter_reset_mac),
    .sts_data            (sts_data),
    .sts_valid           (sts_valid),
    .sts_ready           (sts_ready)
  );

endmodule
