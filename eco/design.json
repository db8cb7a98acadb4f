{
  "top": "chitral_ulsw",
  "files": [
    "build/chitral_ulsw_revision/source/rtl/chitral_pkg.sv",
    "build/chitral_ulsw_revision/source/rtl/chain_coef_pkg.sv",
    "build/chitral_ulsw_revision/source/rtl/chain_arith_pkg.sv",
    "build/chitral_ulsw_revision/source/rtl/clock_gate.sv",
    "build/chitral_ulsw_revision/source/rtl/clock_mux.sv",
    "build/chitral_ulsw_revision/source/rtl/reset_sync.sv",
    "build/chitral_ulsw_revision/source/rtl/sync_bit.sv",
    "build/chitral_ulsw_revision/source/rtl/fifo_async.sv",
    "build/chitral_ulsw_revision/source/rtl/clkgen.sv",
    "build/chitral_ulsw_revision/source/rtl/ingest_link.sv",
    "build/chitral_ulsw_revision/source/rtl/status_link.sv",
    "build/chitral_ulsw_revision/source/rtl/strobe.sv",
    "build/chitral_ulsw_revision/source/rtl/ram_256x64.sv",
    "build/chitral_ulsw_revision/source/rtl/ram_64x28.sv",
    "build/chitral_ulsw_revision/source/rtl/ingest_parser.sv",
    "build/chitral_ulsw_revision/source/rtl/ingest.sv",
    "build/chitral_ulsw_revision/source/rtl/configuration.sv",
    "build/chitral_ulsw_revision/source/rtl/status.sv",
    "build/chitral_ulsw_revision/source/rtl/replay.sv",
    "build/chitral_ulsw_revision/source/rtl/seqmap.sv",
    "build/chitral_ulsw_revision/source/rtl/cutover.sv",
    "build/chitral_ulsw_revision/source/rtl/chain_reader.sv",
    "build/chitral_ulsw_revision/source/rtl/chain_multiplier.sv",
    "build/chitral_ulsw_revision/source/rtl/chain_fir.sv",
    "build/chitral_ulsw_revision/source/rtl/chain_mapper.sv",
    "build/chitral_ulsw_revision/source/rtl/chain_rrc.sv",
    "build/chitral_ulsw_revision/source/rtl/chain_half_serializer.sv",
    "build/chitral_ulsw_revision/source/rtl/chain_halfband.sv",
    "build/chitral_ulsw_revision/source/rtl/chain_dac_serializer.sv",
    "build/chitral_ulsw_revision/source/rtl/chain_delay.sv",
    "build/chitral_ulsw_revision/source/rtl/chain_farrow.sv",
    "build/chitral_ulsw_revision/source/rtl/chain_nco.sv",
    "build/chitral_ulsw_revision/source/rtl/chain_mixer.sv",
    "build/chitral_ulsw_revision/source/rtl/chain_output.sv",
    "build/chitral_ulsw_revision/source/rtl/chain.sv",
    "build/chitral_ulsw_revision/source/rtl/chitral_ulsw.sv"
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
      "build/chitral_ulsw_revision/source/tb/chitral_ulsw_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/chitral_ulsw_revision/source/tests/cases"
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
  "model": "build/chitral_ulsw_revision/source/model/chain.py",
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
