{
  "top": "ntw_top",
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
    "rtl/slice/ntw_slice_tracker.sv",
    "rtl/top/ntw_cfg_apply.sv",
    "rtl/top/ntw_clock_reset.sv",
    "rtl/top/ntw_completion_merge.sv",
    "rtl/top/ntw_fifo.sv",
    "rtl/top/ntw_ingress.sv",
    "rtl/top/ntw_invalidate_merge.sv",
    "rtl/top/ntw_merge_pair.sv",
    "rtl/top/ntw_merge_port.sv",
    "rtl/top/ntw_passthrough.sv",
    "rtl/top/ntw_read_steer.sv",
    "rtl/top/ntw_registers.sv",
    "rtl/top/ntw_round_robin.sv",
    "rtl/top/ntw_sensor_if.sv",
    "rtl/top/ntw_skid_buffer.sv",
    "rtl/top/ntw_status_copy.sv",
    "rtl/top/ntw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "clk_sens",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sens_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ntw_tb",
    "files": [
      "tb/ntw_ref_model.sv",
      "tb/ntw_mc_model.sv",
      "tb/ntw_device_cache.sv",
      "tb/ntw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rotate",
      "+test=latency",
      "+test=flip",
      "+test=merge",
      "+test=refill",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_sens,sensor_select",
      "+test=registers,table_move",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/ntw_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "thermal_sensor",
    "ntw_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ntw_top/config.mk",
    "sdc": [
      "constraints/ntw_top.sdc"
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
