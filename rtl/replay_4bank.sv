// ---------------------------------------------------------------------------
// replay_4bank.sv : four banks of two-word rows with read-ahead
// ---------------------------------------------------------------------------

module replay (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_n,

  input  logic             slot_ready,
  input  logic             slot_abort,
  input  logic             fetch_enable,
  input  logic [2:0]       fetch_slot,

  input  logic             write_enable,
  input  logic [2:0]       write_slot,
  input  logic [7:0]       write_address,
  input  logic [63:0]      write_data,

  input  logic [1:0]       read_enable,
  input  logic [1:0][2:0]  read_slot,
  input  logic [1:0][7:0]  read_address,
  output logic [1:0][63:0] read_data
);

  import chitral_pkg::SLOTS;

  localparam int BANKS   = SLOTS / 2;
  localparam int SOURCES = 3;
  localparam int ENTRIES = 2;

  // Fetch sources in order of priority
  localparam int SOURCE_FIRST = 0;
  localparam int SOURCE_READER = 1;

  typedef enum logic [1:0] {
    SELECT_FIRST_LOW,
    SELECT_FIRST_HIGH,
    SELECT_ROW_LOW,
    SELECT_ODD
  } read_select_t;

  // Row registers
  logic [127:0]               first_row;
  logic [1:0][127:0]          reader_row;
  logic [1:0][63:0]           odd_word;
  read_select_t [1:0]         read_select;
  logic [63:0]                assembly;

  // Fetch requests
  logic                       first_pending;
  logic [2:0]                 first_slot;
  logic [1:0]                 reader_pending;
  logic [1:0][2:0]            reader_slot;
  logic [1:0][6:0]            reader_row_number;
  logic [1:0]                 reader_request;

  // Arbitration and fill
  logic [SOURCES-1:0]         request_valid;
  logic [SOURCES-1:0][2:0]    request_slot;
  logic [SOURCES-1:0][6:0]    request_row;
  logic [SOURCES-1:0]         request_queued;
  logic [SOURCES-1:0]         grant;
  logic [2:0]                 grant_slot;
  logic [6:0]                 grant_row;
  logic [SOURCES-1:0]         fill_target;
  logic [1:0]                 fill_bank;
  logic [127:0]               fill_row;

  // Write queue, entry 0 at the head
  logic [ENTRIES-1:0]         queue_valid;
  logic [ENTRIES-1:0][2:0]    queue_slot;
  logic [ENTRIES-1:0][6:0]    queue_row;
  logic [ENTRIES-1:0][127:0]  queue_data;
  logic                       head_written;
  logic                       post;
  logic                       post_index;
  logic [127:0]               post_data;

  // Banks
  logic [BANKS-1:0]           fetch_on_bank;
  logic [BANKS-1:0]           bank_enable;
  logic [BANKS-1:0]           bank_write;
  logic [BANKS-1:0][7:0]      bank_address;
  logic [BANKS-1:0][127:0]    bank_data;

  // ---------------------------------------------------------------------------
  // Writer
  // ---------------------------------------------------------------------------

  // An even word waits in the assembly word for its odd partner. A frame
  // that ends on an even word posts it alone in the low half.
  always_comb begin
    post      = 1'b0;
    post_data = {write_data, assembly};
    if (write_enable) begin
      if (write_address[0]) begin
        post = 1'b1;
      end else if (slot_ready || slot_abort) begin
        post      = 1'b1;
        post_data = {64'd0, write_data};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable && !write_address[0]) begin
      assembly <= write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------

  // The head is written in a cycle without a fetch on its bank. A post
  // takes the first entry left free after the head moves on.
  assign head_written = queue_valid[0] && !fetch_on_bank[queue_slot[0][2:1]];
  assign post_index   = head_written ? queue_valid[1] : queue_valid[0];

  always_ff @(posedge clk) begin
    if (head_written) begin
      queue_slot[0] <= queue_slot[1];
      queue_row[0]  <= queue_row[1];
      queue_data[0] <= queue_data[1];
    end
    if (post) begin
      queue_slot[post_index] <= write_slot;
      queue_row[post_index]  <= write_address[7:1];
      queue_data[post_index] <= post_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid <= '0;
    end else begin
      if (head_written) begin
        queue_valid <= {1'b0, queue_valid[1]};
      end
      if (post) begin
        queue_valid[post_index] <= 1'b1;
      end
    end
  end

  // Posts come at most every other cycle within a frame, so a full queue
  // that cannot write its head must never take a post.
  always_ff @(posedge clk) begin
    if (reset_n && post) begin
      queue_overflow : assert (!(queue_valid[1] && !head_written));
    end
  end

  // ---------------------------------------------------------------------------
  // Fetch requests
  // ---------------------------------------------------------------------------

  // Row 0 of the frame whose descriptor was read last
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_pending <= 1'b0;
    end else if (fetch_enable) begin
      first_pending <= 1'b1;
    end else if (grant[SOURCE_FIRST]) begin
      first_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_enable) begin
      first_slot <= fetch_slot;
    end
  end

  // A read of an even word 2k asks for row k + 1, and replaces the reader's
  // request that is still waiting.
  for (genvar reader = 0; reader < 2; reader++) begin : g_request
    assign reader_request[reader] = read_enable[reader] && !read_address[reader][0];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        reader_pending[reader] <= 1'b0;
      end else if (reader_request[reader]) begin
        reader_pending[reader] <= 1'b1;
      end else if (grant[SOURCE_READER + reader]) begin
        reader_pending[reader] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reader_request[reader]) begin
        reader_slot[reader]       <= read_slot[reader];
        reader_row_number[reader] <= read_address[reader][7:1] + 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // One fetch a cycle in source order. A fetch of a row that the queue still
  // holds waits for that write.
  always_comb begin
    request_valid = {reader_pending, first_pending};
    request_slot  = {reader_slot, first_slot};
    request_row   = {reader_row_number, 7'd0};
    grant         = '0;
    for (int source = 0; source < SOURCES; source++) begin
      request_queued[source] = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (queue_valid[entry] && queue_slot[entry] == request_slot[source] &&
            queue_row[entry] == request_row[source]) begin
          request_queued[source] = 1'b1;
        end
      end
      if (request_valid[source] && !request_queued[source] && grant == '0) begin
        grant[source] = 1'b1;
      end
    end
  end

  always_comb begin
    grant_slot = '0;
    grant_row  = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant[source]) begin
        grant_slot = request_slot[source];
        grant_row  = request_row[source];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  // Slot s lies in bank s / 2, in rows 128 (s mod 2) to 128 (s mod 2) + 127.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      fetch_on_bank[bank] = |grant && grant_slot[2:1] == 2'(bank);
      bank_write[bank]    = queue_valid[0] && queue_slot[0][2:1] == 2'(bank) && !fetch_on_bank[bank];
      bank_enable[bank]   = fetch_on_bank[bank] || bank_write[bank];
      if (fetch_on_bank[bank]) begin
        bank_address[bank] = {grant_slot[0], grant_row};
      end else begin
        bank_address[bank] = {queue_slot[0][0], queue_row[0]};
      end
    end
  end

  ram_256x128 u_bank [BANKS-1:0] (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable),
    .write       (bank_write),
    .address     (bank_address),
    .write_data  (queue_data[0]),
    .read_data   (bank_data)
  );

  // ---------------------------------------------------------------------------
  // Fill path
  // ---------------------------------------------------------------------------

  // The granted bank's row is back one edge after the grant.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_target <= '0;
    end else begin
      fill_target <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      fill_bank <= grant_slot[2:1];
    end
  end

  assign fill_row = bank_data[fill_bank];

  always_ff @(posedge clk) begin
    if (fill_target[SOURCE_FIRST]) begin
      first_row <= fill_row;
    end
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  // Words 0 and 1 come from the first row, an even word from the reader's
  // row, whose high half waits as the odd word for the next read.
  for (genvar port = 0; port < 2; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (fill_target[SOURCE_READER + port]) begin
        reader_row[port] <= fill_row;
      end
    end

    always_ff @(posedge clk) begin
      if (read_enable[port]) begin
        if (read_address[port] == 8'd0) begin
          read_select[port] <= SELECT_FIRST_LOW;
        end else if (read_address[port] == 8'd1) begin
          read_select[port] <= SELECT_FIRST_HIGH;
        end else if (!read_address[port][0]) begin
          read_select[port] <= SELECT_ROW_LOW;
          odd_word[port]    <= reader_row[port][127:64];
        end else begin
          read_select[port] <= SELECT_ODD;
        end
      end
    end

    always_comb begin
      case (read_select[port])
        SELECT_FIRST_LOW:  read_data[port] = first_row[63:0];
        SELECT_FIRST_HIGH: read_data[port] = first_row[127:64];
        SELECT_ROW_LOW:    read_data[port] = reader_row[port][63:0];
        default:           read_data[port] = odd_word[port];
      endcase
    end
  end

endmodule
