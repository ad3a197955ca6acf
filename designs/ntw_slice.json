{
  "top": "ntw_slice",
  "files": [
    "rtl/ntw_pkg.sv",
    "rtl/lib/ntw_clock_gate.sv",
    "rtl/lib/ntw_clock_mux.sv",
    "rtl/lib/ntw_reset_sync.sv",
    "rtl/lib/ntw_secded_dec.sv",
    "rtl/lib/ntw_secded_enc.sv",
    "rtl/lib/ntw_sram_bias.sv",
    "rtl/lib/ntw_sram_line.sv",
    "rtl/lib/ntw_sync.sv",
    "rtl/slice/ntw_slice.sv",
    "rtl/slice/ntw_slice_bias.sv",
    "rtl/slice/ntw_slice_completion.sv",
    "rtl/slice/ntw_slice_drain.sv",
    "rtl/slice/ntw_slice_encode.sv",
    "rtl/slice/ntw_slice_flip.sv",
    "rtl/slice/ntw_slice_line_store.sv",
    "rtl/slice/ntw_slice_merge.sv",
    "rtl/slice/ntw_slice_out_queue.sv",
    "rtl/slice/ntw_slice_pick.sv",
    "rtl/slice/ntw_slice_refill.sv",
    "rtl/slice/ntw_slice_table_line.sv",
    "rtl/slice/ntw_slice_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ntw_slice_tb",
    "files": [
      "tb/ntw_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=basic",
      "+test=merge",
      "+test=flip",
      "+test=refill",
      "+test=backpressure",
      "+test=config",
      "+test=reset",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/ntw_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ntw_slice/config.mk",
    "sdc": [
      "constraints/ntw_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
