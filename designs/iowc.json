{
  "top": "iowc",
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
    "rtl/bank/iowc_bank.sv",
    "rtl/top/iowc_first_one.sv",
    "rtl/top/iowc_beat_buffer.sv",
    "rtl/top/iowc_request_port.sv",
    "rtl/top/iowc_order_queue.sv",
    "rtl/top/iowc_request_crossbar.sv",
    "rtl/top/iowc_fabric_receive.sv",
    "rtl/top/iowc_bank_interface.sv",
    "rtl/top/iowc_completion_port.sv",
    "rtl/top/iowc_fabric_transmit.sv",
    "rtl/top/iowc_ahb_slave.sv",
    "rtl/top/iowc_core_registers.sv",
    "rtl/top/iowc_tap.sv",
    "rtl/top/iowc_mbist_control.sv",
    "rtl/top/iowc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iowc_tb",
    "files": [
      "tb/top/iowc_tb_pkg.sv",
      "tb/top/iowc_tb_port.sv",
      "tb/top/iowc_tb_fabric.sv",
      "tb/top/iowc_tb_ahb.sv",
      "tb/top/iowc_tb_tap.sv",
      "tb/top/iowc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=atomic +seed=1",
      "+test=mbist +seed=1 +macro_fault=u_bank0.u_data1.u_macro,201,77,u_bank1.u_data2.u_macro,130,5,u_bank2.u_data3.u_macro,255,127,u_bank3.u_data1.u_macro,64,0,u_bank3.u_data2.u_macro,170,90,u_bank2.u_tag.u_macro,40,200,u_bank3.u_tag.u_macro,63,17,u_fab_rxd2.u_macro,63,40,u_ordq1.u_macro,127,63",
      "+test=ordering +seed=1",
      "+test=coherence +seed=1",
      "+test=registers +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_ahb +seed=1",
      "+test=reset_tap +seed=1",
      "+test=reset_all +seed=1",
      "+test=reset_all +seed=2"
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
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "tb/macros/fakeregfile_64x64.sv"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "tb/macros/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "iowc_bank"
    }
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_inbound_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
