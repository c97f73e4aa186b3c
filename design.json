{
  "top": "bowhead_pcr",
  "files": [
    "rtl/recip_rom.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/track_bank.sv",
    "rtl/track_ingest.sv",
    "rtl/pair_sequencer.sv",
    "rtl/pair_unit.sv",
    "rtl/lane_group.sv",
    "rtl/global_select.sv",
    "rtl/cluster_buffer.sv",
    "rtl/cluster_compare.sv",
    "rtl/cluster_match.sv",
    "rtl/accept_loop.sv",
    "rtl/photon_output.sv",
    "rtl/config_snapshot.sv",
    "rtl/core_status.sv",
    "rtl/register_file.sv",
    "rtl/bowhead_pcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bowhead_pcr_tb",
    "files": [
      "model/pcr_model_pkg.sv",
      "tb/pcr_bench_pkg.sv",
      "tb/bowhead_pcr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=contract",
      "+test=drop",
      "+test=windows",
      "+test=select",
      "+test=output",
      "+test=config",
      "+test=registers",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcr_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
