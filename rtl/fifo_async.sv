// ---------------------------------------------------------------------------
// fifo_async.sv : dual-clock FIFO with a reset handshake
// ---------------------------------------------------------------------------

module fifo_async #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16
) (
  input  logic             wr_clk,
  input  logic             wr_reset_n,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_valid,
  output logic             wr_ready,
  output logic             wr_cleared,

  input  logic             rd_clk,
  input  logic             rd_reset_n,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic             rd_cleared
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t gray_to_binary(input pointer_t gray);
    pointer_t binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    return binary;
  endfunction

  function automatic logic [ADDRESS_BITS-1:0] gray_address(input pointer_t gray);
    logic [ADDRESS_BITS-1:0] address;
    for (int bit_index = 0; bit_index < ADDRESS_BITS; bit_index++)
      address[bit_index] = ^(gray >> bit_index);
    return address;
  endfunction

  function automatic pointer_t gray_increment(input pointer_t gray);
    pointer_t binary;
    binary = gray_to_binary(gray) + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // Write side
  logic                    write_request;
  logic                    write_linked;
  logic                    write_acknowledge;
  logic                    read_request_held;
  logic                    read_clear;
  logic                    read_pointer_pending;
  pointer_t                read_gray_limit;
  pointer_t                write_gray;
  logic [ADDRESS_BITS-1:0] write_address;
  logic                    write_zero;
  logic                    write_live;
  logic                    write_full;
  logic                    write_transfer;
  logic                    write_store;
  logic                    read_request_seen;
  logic                    read_acknowledge_seen;
  pointer_t                read_gray_seen;

  // Read side
  logic                    read_request;
  logic                    read_linked;
  logic                    read_acknowledge;
  logic                    write_request_held;
  pointer_t                read_gray;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    read_zero;
  logic                    read_live;
  logic                    read_empty;
  logic                    read_transfer;
  logic                    write_request_seen;
  logic                    write_acknowledge_seen;
  pointer_t                write_gray_seen;

  // ---------------------------------------------------------------------------
  // Reset handshake
  // ---------------------------------------------------------------------------
  // A side that leaves its linked state, by its own reset, first waits until
  // the other side's acknowledge is low, then requests a clear and holds the
  // request until the other side acknowledges. Waiting for the low
  // acknowledge first keeps an acknowledge of an earlier request from ending
  // this one.
  //
  // The read side answers a write-side request by holding its pointer at
  // zero, presenting no word, until the request drops. The write side answers
  // a read-side request by clearing its pointer once and then takes words
  // again at once, so that words made during a reset of the read side are
  // kept. Until the read pointer is seen at zero, the write side counts its
  // room from zero, where the read side will start.

  // Write side state
  always_ff @(posedge wr_clk) begin
    if (!wr_reset_n) begin
      write_linked <= 1'b0;
    end else if (write_request && read_acknowledge_seen && write_zero) begin
      write_linked <= 1'b1;
    end
  end

  // The low acknowledge is tested as an if/else so that an unknown
  // acknowledge at power-up takes the request branch in simulation.
  always_ff @(posedge wr_clk) begin
    if (write_request) begin
      if (wr_reset_n && read_acknowledge_seen && write_zero)
        write_request <= 1'b0;
    end else if (!write_linked) begin
      if (read_acknowledge_seen)
        write_request <= 1'b0;
      else
        write_request <= 1'b1;
    end
  end

  // The acknowledge rises the cycle after the pointer clear, so that the
  // cleared pointer is launched across ahead of it.
  always_ff @(posedge wr_clk) begin
    write_acknowledge <= read_request_seen && read_request_held;
    read_request_held <= read_request_seen;
  end

  always_ff @(posedge wr_clk) begin
    if (read_clear) begin
      read_pointer_pending <= 1'b1;
    end else if (read_gray_seen == '0) begin
      read_pointer_pending <= 1'b0;
    end
  end

  // Read side state
  always_ff @(posedge rd_clk) begin
    if (!rd_reset_n) begin
      read_linked <= 1'b0;
    end else if (read_request && write_acknowledge_seen && read_zero) begin
      read_linked <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (read_request) begin
      if (rd_reset_n && write_acknowledge_seen && read_zero)
        read_request <= 1'b0;
    end else if (!read_linked) begin
      if (write_acknowledge_seen)
        read_request <= 1'b0;
      else
        read_request <= 1'b1;
    end
  end

  // The acknowledge waits for the pointer to stand at zero, so that the
  // cleared pointer is launched across ahead of it.
  always_ff @(posedge rd_clk) begin
    read_acknowledge   <= write_request_seen && read_zero;
    write_request_held <= write_request_seen;
  end

  assign read_clear = read_request_seen && !read_request_held;
  assign wr_cleared = read_clear;
  assign rd_cleared = write_request_seen && !write_request_held;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  // These are not reset, so each side keeps following the other side through
  // its own reset.

  sync_bit u_read_request_sync (
    .clk      (wr_clk),
    .reset_n  (1'b1),
    .data_in  (read_request),
    .data_out (read_request_seen)
  );

  sync_bit u_read_acknowledge_sync (
    .clk      (wr_clk),
    .reset_n  (1'b1),
    .data_in  (read_acknowledge),
    .data_out (read_acknowledge_seen)
  );

  sync_bit u_write_request_sync (
    .clk      (rd_clk),
    .reset_n  (1'b1),
    .data_in  (write_request),
    .data_out (write_request_seen)
  );

  sync_bit u_write_acknowledge_sync (
    .clk      (rd_clk),
    .reset_n  (1'b1),
    .data_in  (write_acknowledge),
    .data_out (write_acknowledge_seen)
  );

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_pointer_sync
    sync_bit u_read_pointer_sync (
      .clk      (wr_clk),
      .reset_n  (1'b1),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_seen[bit_index])
    );

    sync_bit u_write_pointer_sync (
      .clk      (rd_clk),
      .reset_n  (1'b1),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_seen[bit_index])
    );
  end

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------

  assign write_address   = gray_address(write_gray);
  assign write_zero      = write_gray == '0;
  assign read_gray_limit = read_pointer_pending ? '0 : read_gray_seen;
  assign write_live      = wr_reset_n && write_linked && !read_clear;
  assign write_full      = write_gray == {~read_gray_limit[POINTER_BITS-1:POINTER_BITS-2], read_gray_limit[POINTER_BITS-3:0]};
  assign wr_ready        = write_live && !write_full;
  assign write_transfer  = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) begin
    if ((write_request && read_acknowledge_seen) || read_clear) begin
      write_gray <= '0;
    end else if (write_transfer) begin
      write_gray <= gray_increment(write_gray);
    end
  end

  // The word is stored whether or not the write side's own reset, which can
  // fall inside a cycle, lets the pointer move, so a stored word is never
  // part old and part new. The slot at the write pointer is not yet readable,
  // and only the single Gray bit of the pointer's step depends on that reset.
  assign write_store = wr_valid && write_linked && !read_clear && !write_full;

  always_ff @(posedge wr_clk) begin
    if (write_store)
      storage[write_address] <= wr_data;
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  assign read_address  = gray_address(read_gray);
  assign read_zero     = read_gray == '0;
  assign read_live     = rd_reset_n && read_linked && !write_request_seen;
  assign read_empty    = read_gray == write_gray_seen;
  assign rd_valid      = read_live && !read_empty;
  assign read_transfer = rd_valid && rd_ready;
  assign rd_data       = storage[read_address];

  always_ff @(posedge rd_clk) begin
    if ((read_request && write_acknowledge_seen) || write_request_seen) begin
      read_gray <= '0;
    end else if (read_transfer) begin
      read_gray <= gray_increment(read_gray);
    end
  end

endmodule
