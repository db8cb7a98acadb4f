// ---------------------------------------------------------------------------
// replay.sv : eight frame banks with one writer and two readers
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

  logic [SLOTS-1:0][63:0] bank_data;
  logic [1:0][2:0]        read_select;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0]       read_hit0;
  logic [SLOTS-1:0]       read_hit1;
  logic [SLOTS-1:0]       write_hit;
  logic [SLOTS-1:0][7:0]  bank_address;

  // A slot belongs to one owner at a time, so a reader and the writer never
  // address one bank in the same cycle. The address mux still puts the
  // readers first.
  always_comb begin
    for (int bank = 0; bank < SLOTS; bank++) begin
      read_hit0[bank] = read_enable[0] && read_slot[0] == 3'(bank);
      read_hit1[bank] = read_enable[1] && read_slot[1] == 3'(bank);
      write_hit[bank] = write_enable && write_slot == 3'(bank);
      if (read_hit0[bank]) begin
        bank_address[bank] = read_address[0];
      end else if (read_hit1[bank]) begin
        bank_address[bank] = read_address[1];
      end else begin
        bank_address[bank] = write_address;
      end
    end
  end

  ram_256x64 u_bank [SLOTS-1:0] (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (read_hit0 | read_hit1 | write_hit),
    .write       (write_hit),
    .address     (bank_address),
    .write_data  (write_data),
    .read_data   (bank_data)
  );

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  for (genvar port = 0; port < 2; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (read_enable[port]) begin
        read_select[port] <= read_slot[port];
      end
    end

    assign read_data[port] = bank_data[read_select[port]];
  end

endmodule
