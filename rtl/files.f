rtl/release_pkg.sv
rtl/chitral_pkg.sv
rtl/chain_coef_pkg.sv
rtl/chain_arith_pkg.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/reset_sync.sv
rtl/sync_bit.sv
rtl/fifo_async.sv
rtl/clkgen.sv
rtl/ingest_link.sv
rtl/status_link.sv
rtl/strobe.sv
rtl/ram_256x64.sv
rtl/ram_64x28.sv
rtl/ingest_parser.sv
rtl/ingest.sv
rtl/configuration.sv
rtl/status.sv
rtl/replay.sv
rtl/seqmap.sv
rtl/cutover.sv
rtl/chain_reader.sv
rtl/chain_multiplier.sv
rtl/chain_fir.sv
rtl/chain_mapper.sv
rtl/chain_rrc.sv
rtl/chain_half_serializer.sv
rtl/chain_halfband.sv
rtl/chain_dac_serializer.sv
rtl/chain_delay.sv
rtl/chain_farrow.sv
rtl/chain_nco.sv
rtl/chain_mixer.sv
rtl/chain_output.sv
rtl/chain.sv
rtl/chitral_ulsw.sv
