{
  "top": "fxdm",
  "files": [
    "rtl/fxdm.sv",
    "rtl/fxdm_align.sv",
    "rtl/fxdm_caltab.sv",
    "rtl/fxdm_cbuf.sv",
    "rtl/fxdm_cbuf_bank.sv",
    "rtl/fxdm_clkgen.sv",
    "rtl/fxdm_clock_buffer.sv",
    "rtl/fxdm_clock_gate.sv",
    "rtl/fxdm_clock_mux.sv",
    "rtl/fxdm_clock_register.sv",
    "rtl/fxdm_deint.sv",
    "rtl/fxdm_deskew.sv",
    "rtl/fxdm_ingress.sv",
    "rtl/fxdm_ohlock.sv",
    "rtl/fxdm_regs.sv",
    "rtl/fxdm_sram_256x34.sv",
    "rtl/fxdm_sram_64x256.sv",
    "rtl/fxdm_sync.sv",
    "rtl/fxdm_widen.sv",
    "rtl/fxdm_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_mgmt",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mgmt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fxdm_tb",
    "files": [
      "tb/fxdm_tb_pkg.sv",
      "tb/fxdm_tb.sv",
      "sim/fakeram7_64x256.sv",
      "sim/fakeram7_256x34.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/stream_golden.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=relock +seed=2",
      "+test=one_client,backlog,client_rewrite +seed=3,15,21",
      "+test=full_queue +valid=quarter +seed=4",
      "+test=all_withheld,entry_update,entry_update_fixed +valid=random +seed=5,22,23",
      "+test=swap,swap_short,equal_short +seed=6,16,17",
      "+test=skew,swap_short_skew,equal_short_skew +seed=7,18,19",
      "+test=calendar_switch,client_switch +seed=8,20",
      "+test=lock_loss,order_realign +seed=9,24",
      "+test=resets +seed=10",
      "+test=registers +seed=11",
      "+test=credit,ties +seed=12,14"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fxdm_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fxdm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mblocks_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
