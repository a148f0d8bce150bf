{
  "top": "opc_top",
  "files": [
    "build/eco/src/rtl/opc_pkg.sv",
    "build/eco/src/rtl/opc_ahb.sv",
    "build/eco/src/rtl/opc_arbiter.sv",
    "build/eco/src/rtl/opc_bcast_tree.sv",
    "build/eco/src/rtl/opc_bist_collar.sv",
    "build/eco/src/rtl/opc_bist_ctrl.sv",
    "build/eco/src/rtl/opc_collector.sv",
    "build/eco/src/rtl/opc_csr.sv",
    "build/eco/src/rtl/opc_ctrl.sv",
    "build/eco/src/rtl/opc_dispatch.sv",
    "build/eco/src/rtl/opc_icg.sv",
    "build/eco/src/rtl/opc_pipe.sv",
    "build/eco/src/rtl/opc_rf_wrap.sv",
    "build/eco/src/rtl/opc_rst_pipe.sv",
    "build/eco/src/rtl/opc_rst_sync.sv",
    "build/eco/src/rtl/opc_sched.sv",
    "build/eco/src/rtl/opc_sfu.sv",
    "build/eco/src/rtl/opc_sfu_poly.sv",
    "build/eco/src/rtl/opc_sfu_reduce.sv",
    "build/eco/src/rtl/opc_sfu_round.sv",
    "build/eco/src/rtl/opc_slice.sv",
    "build/eco/src/rtl/opc_slice_wb.sv",
    "build/eco/src/rtl/opc_sync.sv",
    "build/eco/src/rtl/opc_tap.sv",
    "build/eco/src/rtl/opc_tbl_ctrl.sv",
    "build/eco/src/rtl/opc_tbl_wrap.sv",
    "build/eco/src/rtl/opc_top.sv",
    "build/eco/src/rtl/opc_wb_stage.sv",
    "build/eco/src/rtl/opc_xbar.sv"
  ],
  "inc": [
    "build/eco/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "opc_tb",
    "files": [
      "build/eco/src/tb/opc_fault_pkg.sv",
      "build/eco/src/tb/opc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/sfu_vectors.hex",
      "model/sfu_table.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=sfu",
      "+test=bist",
      "+test=bist_fault",
      "+test=bist_traffic",
      "+test=bus",
      "+test=reset",
      "+test=rules",
      "+test=ahb_error"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/opc_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "opc_slice",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/opc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fp32_cycles",
    "claimed": null
  }
}
