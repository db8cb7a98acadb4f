rtl/chitral_pkg.sv
rtl/chain_coef_pkg.sv
rtl/chain_arith_pkg.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/reset_sync.sv
rtl/sync_bit.sv
rtl/ram_256x64.sv
rtl/ram_64x28.sv
rtl/ingest_parser.sv
rtl/configuration.sv
rtl/replay.sv
rtl/seqmap.sv
rtl/cutover.sv
rtl/chain_reader.sv
