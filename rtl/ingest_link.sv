// ---------------------------------------------------------------------------
// ingest_link.sv : ingest link port, packet tracker and FIFO
// ---------------------------------------------------------------------------

module ingest_link
  import chitral_pkg::*;
(
  input  logic        clk_mac,
  input  logic        reset_mac_n,
  input  logic        converter_reset_mac,
  input  logic [63:0] ing_data,
  input  logic        ing_valid,
  output logic        ing_ready,

  input  logic        clk_qtr,
  input  logic        reset_qtr_n,
  output logic [63:0] word,
  output logic        word_valid,
  input  logic        word_ready,
  output logic        packet_abort
);

  logic       link_ready;
  logic       link_cleared;
  logic       link_write;
  logic       accept;
  logic       at_header;
  logic [7:0] remaining;
  logic       discard;

  logic       passed;
  logic       passed_cleared;
  logic [7:0] passed_remaining;

  // ---------------------------------------------------------------------------
  // MAC side
  // ---------------------------------------------------------------------------

  assign ing_ready  = reset_mac_n && !converter_reset_mac && link_ready;
  assign accept     = ing_valid && ing_ready;
  assign at_header  = remaining == 8'd0;
  assign link_write = ing_valid && !converter_reset_mac && (at_header || !discard);

  // Packet tracker
  // The count of a packet's remaining words survives a converter reset, so
  // the rest of a packet cut by that reset can be taken and dropped.
  always_ff @(posedge clk_mac) begin
    if (!reset_mac_n) begin
      remaining <= 8'd0;
    end else if (accept) begin
      if (at_header) begin
        remaining <= ing_data[63:60] == PACKET_FRAME ? ing_data[49:42] : 8'd0;
      end else begin
        remaining <= remaining - 8'd1;
      end
    end
  end

  // The converter side clears the FIFO once in each converter reset, while
  // ing_ready is low.
  always_ff @(posedge clk_mac) begin
    if (!reset_mac_n) begin
      discard <= 1'b0;
    end else if (link_cleared) begin
      discard <= 1'b1;
    end else if (accept && at_header) begin
      discard <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO into clk_qtr
  // ---------------------------------------------------------------------------

  fifo_async #(
    .WIDTH (64),
    .DEPTH (16)
  ) u_fifo (
    .wr_clk     (clk_mac),
    .wr_reset_n (reset_mac_n),
    .wr_data    (ing_data),
    .wr_valid   (link_write),
    .wr_ready   (link_ready),
    .wr_cleared (link_cleared),
    .rd_clk     (clk_qtr),
    .rd_reset_n (reset_qtr_n),
    .rd_data    (word),
    .rd_valid   (word_valid),
    .rd_ready   (word_ready),
    .rd_cleared (passed_cleared)
  );

  // ---------------------------------------------------------------------------
  // Words passed to the parser
  // ---------------------------------------------------------------------------
  // A MAC reset clears the FIFO. If the words passed so far end inside a
  // packet, the parser is told that the packet was cut.

  assign passed       = word_valid && word_ready;
  assign packet_abort = passed_cleared && passed_remaining != 8'd0;

  always_ff @(posedge clk_qtr) begin
    if (!reset_qtr_n || passed_cleared) begin
      passed_remaining <= 8'd0;
    end else if (passed) begin
      if (passed_remaining == 8'd0) begin
        passed_remaining <= word[63:60] == PACKET_FRAME ? word[49:42] : 8'd0;
      end else begin
        passed_remaining <= passed_remaining - 8'd1;
      end
    end
  end

endmodule
