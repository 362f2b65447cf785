{
  "top": "vsma",
  "files": [
    "rtl/vsma_pkg.sv",
    "rtl/vsma_reset_sync.sv",
    "rtl/vsma_clock_gate.sv",
    "rtl/vsma_clock_mux.sv",
    "rtl/vsma_revision.sv",
    "rtl/vsma_sram_256x128.sv",
    "rtl/vsma_sram_256x32.sv",
    "rtl/vsma_lane.sv",
    "rtl/vsma_requant.sv",
    "rtl/vsma_tile.sv",
    "rtl/vsma_act_buffer.sv",
    "rtl/vsma_wgt_buffer.sv",
    "rtl/vsma_channel_scales.sv",
    "rtl/vsma_load_port.sv",
    "rtl/vsma_sequencer.sv",
    "rtl/vsma_collector.sv",
    "rtl/vsma_mbist.sv",
    "rtl/vsma_axi_regs.sv",
    "rtl/vsma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "vsma_tb",
    "files": [
      "tb/vsma_tb_pkg.sv",
      "tb/vsma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=passes +seed=2",
      "+test=scales+overflow +seed=3",
      "+test=load +seed=4",
      "+test=sink +seed=5",
      "+test=axi +seed=6",
      "+test=core_reset +seed=7",
      "+test=axi_reset+both_resets +seed=8",
      "+test=credit +seed=10",
      "+test=stalled +seed=12",
      "+test=mbist +seed=13",
      "+test=mbist_faults +seed=14"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vsma_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "vsma_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vsma/config.mk",
    "sdc": [
      "constraints/vsma_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": 768
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
