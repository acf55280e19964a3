{
  "top": "mersey_nsd",
  "files": [
    "rtl/nsd_pkg.sv",
    "rtl/nsd_schedule_pkg.sv",
    "rtl/nsd_datapath_pkg.sv",
    "rtl/mersey_nsd.sv",
    "rtl/nsd_apb_bridge.sv",
    "rtl/nsd_channel_port.sv",
    "rtl/nsd_clock_gate.sv",
    "rtl/nsd_covtrack.sv",
    "rtl/nsd_impulse.sv",
    "rtl/nsd_ingest.sv",
    "rtl/nsd_init_sweep.sv",
    "rtl/nsd_llr_fifo.sv",
    "rtl/nsd_maxlog.sv",
    "rtl/nsd_multiplier.sv",
    "rtl/nsd_regbank.sv",
    "rtl/nsd_reset_sync.sv",
    "rtl/nsd_rsqrt.sv",
    "rtl/nsd_sequencer.sv",
    "rtl/nsd_sram.sv",
    "rtl/nsd_sync.sv",
    "rtl/nsd_whiten_qr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mersey_nsd_tb",
    "files": [
      "tb/mersey_nsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=stall +stall_cycles=382",
      "+test=burst",
      "+test=channel",
      "+test=settings",
      "+test=init",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_cross",
      "+test=apb",
      "+test=spacing",
      "+test=masked_start"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nsd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carrier_cycles",
    "claimed": 6.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
