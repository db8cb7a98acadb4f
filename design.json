{
  "top": "chitral_ulsw",
  "files": [
    "rtl/release_pkg.sv",
    "rtl/chitral_pkg.sv",
    "rtl/chain_coef_pkg.sv",
    "rtl/chain_arith_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/fifo_async.sv",
    "rtl/clkgen.sv",
    "rtl/ingest_link.sv",
    "rtl/status_link.sv",
    "rtl/strobe.sv",
    "rtl/ram_256x64.sv",
    "rtl/ram_64x28.sv",
    "rtl/ingest_parser.sv",
    "rtl/ingest.sv",
    "rtl/configuration.sv",
    "rtl/status.sv",
    "rtl/replay.sv",
    "rtl/seqmap.sv",
    "rtl/cutover.sv",
    "rtl/chain_reader.sv",
    "rtl/chain_multiplier.sv",
    "rtl/chain_fir.sv",
    "rtl/chain_mapper.sv",
    "rtl/chain_rrc.sv",
    "rtl/chain_half_serializer.sv",
    "rtl/chain_halfband.sv",
    "rtl/chain_dac_serializer.sv",
    "rtl/chain_delay.sv",
    "rtl/chain_farrow.sv",
    "rtl/chain_nco.sv",
    "rtl/chain_mixer.sv",
    "rtl/chain_output.sv",
    "rtl/chain.sv",
    "rtl/chitral_ulsw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dac",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_mac",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dac_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mac_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chitral_ulsw_tb",
    "files": [
      "tb/chitral_ulsw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=modulation",
      "+case=cutover",
      "+case=wrap",
      "+case=arming",
      "+case=reset_mac",
      "+case=reset_dac",
      "+case=maxframe",
      "+case=backpressure +then=clear_link,clear_same_cycle,clear_reset_mac,clear_reset_dac,revision",
      "+case=advance",
      "+case=timeline",
      "+case=timeline +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/chain.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "S. Aruna and V. Sravanthi, Implementation of digit serial FIR filter using wireless priority service (WPS), IJARECE, 2014",
      "Digit-serial processing elements (lecture notes)",
      "O. Gustafsson and L. Wanhammar, Bit-level pipelinable general and fixed coefficient digit-serial/parallel multipliers based on shift-accumulation"
    ]
  }
}
