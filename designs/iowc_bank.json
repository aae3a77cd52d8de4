{
  "top": "iowc_bank",
  "files": [
    "rtl/iowc_pkg.sv",
    "rtl/common/iowc_sync.sv",
    "rtl/common/iowc_reset_sync.sv",
    "rtl/common/iowc_clock_gate.sv",
    "rtl/common/iowc_clock_mux.sv",
    "rtl/mem/iowc_mbist_collar.sv",
    "rtl/mem/iowc_mbist_engine.sv",
    "rtl/mem/iowc_ram_256x128.sv",
    "rtl/mem/iowc_ram_64x256.sv",
    "rtl/mem/iowc_regfile_64x64.sv",
    "rtl/mem/iowc_regfile_128x64.sv",
    "rtl/bank/iowc_bank_pkg.sv",
    "rtl/bank/iowc_bank_queue.sv",
    "rtl/bank/iowc_bank_issue.sv",
    "rtl/bank/iowc_bank_tag.sv",
    "rtl/bank/iowc_bank_plru.sv",
    "rtl/bank/iowc_bank_miss.sv",
    "rtl/bank/iowc_bank_evict.sv",
    "rtl/bank/iowc_bank_tracker.sv",
    "rtl/bank/iowc_bank_withdraw.sv",
    "rtl/bank/iowc_bank_atomic.sv",
    "rtl/bank/iowc_bank_column.sv",
    "rtl/bank/iowc_bank_data.sv",
    "rtl/bank/iowc_bank_output.sv",
    "rtl/bank/iowc_bank_test.sv",
    "rtl/bank/iowc_bank_control.sv",
    "rtl/bank/iowc_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iowc_bank_tb",
    "files": [
      "tb/bank/iowc_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bank"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=random +seed=26",
      "+test=tagword",
      "+test=tables",
      "+test=snoop",
      "+test=pointer",
      "+test=atomic",
      "+test=credits",
      "+test=mbist +macro_fault=u_data0.u_macro,180,5,u_data2.u_macro,182,100,u_tag.u_macro,45,230",
      "+test=reset +macro_fault=u_data1.u_macro,181,64,u_data3.u_macro,183,127",
      "+test=replacement"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iowc_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "tb/macros/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram7_64x256",
      "model": [
        "tb/macros/fakeram7_64x256.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_bank_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
