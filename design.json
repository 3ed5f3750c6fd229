{
  "top": "henc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_bypass.sv",
    "rtl/reset_sync.sv",
    "rtl/hist_ram.sv",
    "rtl/table_ram.sv",
    "rtl/work_ram.sv",
    "rtl/code_ram.sv",
    "rtl/fifo_rf.sv",
    "rtl/log2_unit.sv",
    "rtl/tok_ingress.sv",
    "rtl/hist_count.sv",
    "rtl/hist_array.sv",
    "rtl/cost_lane.sv",
    "rtl/min_select.sv",
    "rtl/cluster_seq.sv",
    "rtl/tree_build.sv",
    "rtl/code_table.sv",
    "rtl/bit_pack.sv",
    "rtl/out_fifo.sv",
    "rtl/henc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "henc_tb",
    "files": [
      "model/henc_model_pkg.sv",
      "tb/henc_tb_pkg.sv",
      "tb/port_check.sv",
      "tb/henc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=limits",
      "+test=errors",
      "+test=status",
      "+test=resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/henc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeram7_256x32",
    "fakeram7_2048x39",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/henc.cfg",
    "sdc": [
      "constraints/henc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_metablock_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}