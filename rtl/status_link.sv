// ---------------------------------------------------------------------------
// status_link.sv : status FIFO into clk_mac and status link port
// ---------------------------------------------------------------------------

module status_link (
  input  logic        clk_qtr,
  input  logic        reset_qtr_n,
  input  logic [31:0] status_word,
  input  logic        status_valid,
  output logic        status_ready,

  input  logic        clk_mac,
  input  logic        reset_mac_n,
  input  logic        converter_reset_mac,
  output logic [31:0] sts_data,
  output logic        sts_valid,
  input  logic        sts_ready
);

  logic [31:0] link_data;
  logic        link_valid;
  logic        link_ready;

  // The converter side's clock stops in its reset before the FIFO sees that
  // reset, so the link is also held by the converter reset seen in clk_mac.
  assign sts_valid  = link_valid && !converter_reset_mac;
  assign link_ready = sts_ready && !converter_reset_mac;

  // The FIFO's storage has no reset, so the word is shown only while valid.
  assign sts_data = sts_valid ? link_data : '0;

  fifo_async #(
    .WIDTH (32),
    .DEPTH (16)
  ) u_fifo (
    .wr_clk     (clk_qtr),
    .wr_reset_n (reset_qtr_n),
    .wr_data    (status_word),
    .wr_valid   (status_valid),
    .wr_ready   (status_ready),
    .wr_cleared (),
    .rd_clk     (clk_mac),
    .rd_reset_n (reset_mac_n),
    .rd_data    (link_data),
    .rd_valid   (link_valid),
    .rd_ready   (link_ready),
    .rd_cleared ()
  );

endmodule
