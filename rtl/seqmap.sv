// ---------------------------------------------------------------------------
// seqmap.sv : per-chain sequence maps with entry valid bits
// ---------------------------------------------------------------------------

module seqmap (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   reset_n,

  input  logic                   write_enable,
  input  logic                   write_chain,
  input  chitral_pkg::descriptor_t write_descriptor,

  input  logic                   read_enable,
  input  logic                   read_chain,
  input  logic [5:0]             read_index,
  output logic                   read_valid,
  output chitral_pkg::descriptor_t read_descriptor,

  input  logic                   clear_enable,
  input  logic                   clear_chain,
  input  logic [5:0]             clear_index,

  input  logic [5:0]             lookup_index,
  output logic [1:0]             lookup_valid
);

  import chitral_pkg::MAP_ENTRIES;

  logic [1:0][MAP_ENTRIES-1:0] entry_valid;
  logic [1:0][27:0]            map_data;
  logic [1:0]                  map_write;
  logic [1:0]                  map_read;
  logic [1:0][5:0]             map_address;
  logic                        access_enable;
  logic                        access_chain;
  logic [5:0]                  access_index;
  logic                        access_blocked;
  logic                        pending;
  logic                        access_chain_q;
  logic [5:0]                  access_index_q;

  // ---------------------------------------------------------------------------
  // Read arbitration
  // ---------------------------------------------------------------------------

  // The writer goes first on a map. A scheduling read that meets a write
  // on its map is held and issued in the next cycle.
  assign access_enable  = read_enable | pending;
  assign access_chain   = pending ? access_chain_q : read_chain;
  assign access_index   = pending ? access_index_q : read_index;
  assign access_blocked = write_enable && write_chain == access_chain;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending    <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      pending    <= access_enable && access_blocked;
      read_valid <= access_enable && !access_blocked;
    end
  end

  always_ff @(posedge clk) begin
    access_chain_q <= access_chain;
    access_index_q <= access_index;
  end

  // ---------------------------------------------------------------------------
  // Maps
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int chain = 0; chain < 2; chain++) begin
      map_write[chain]   = write_enable && write_chain == 1'(chain);
      map_read[chain]    = access_enable && access_chain == 1'(chain) && !map_write[chain];
      map_address[chain] = map_write[chain] ? write_descriptor.seq[5:0] : access_index;
    end
  end

  ram_64x28 u_map [1:0] (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (map_write | map_read),
    .write       (map_write),
    .address     (map_address),
    .write_data  (write_descriptor),
    .read_data   (map_data)
  );

  assign read_descriptor = map_data[access_chain_q];

  // ---------------------------------------------------------------------------
  // Entry valid bits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      if (clear_enable) begin
        entry_valid[clear_chain][clear_index] <= 1'b0;
      end
      if (write_enable) begin
        entry_valid[write_chain][write_descriptor.seq[5:0]] <= 1'b1;
      end
    end
  end

  assign lookup_valid = {entry_valid[1][lookup_index], entry_valid[0][lookup_index]};

endmodule
