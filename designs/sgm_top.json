{
  "top": "sgm_top",
  "files": [
    "rtl/sgm_pkg.sv",
    "rtl/sgm_clock_gate.sv",
    "rtl/sgm_fifo.sv",
    "rtl/sgm_find_first.sv",
    "rtl/sgm_fp32_add.sv",
    "rtl/sgm_slab_bank.sv",
    "rtl/sgm_bitmap_ram.sv",
    "rtl/sgm_slice_init.sv",
    "rtl/sgm_slot_table.sv",
    "rtl/sgm_update_lane.sv",
    "rtl/sgm_compactor.sv",
    "rtl/sgm_slice.sv",
    "rtl/sgm_clock_mux.sv",
    "rtl/sgm_reset_sync.sv",
    "rtl/sgm_gated_fifo.sv",
    "rtl/sgm_lane_fifo.sv",
    "rtl/sgm_sat_counter.sv",
    "rtl/sgm_ingress.sv",
    "rtl/sgm_distributor.sv",
    "rtl/sgm_head_select.sv",
    "rtl/sgm_slice_queue.sv",
    "rtl/sgm_dispatcher.sv",
    "rtl/sgm_egress.sv",
    "rtl/sgm_spill_arbiter.sv",
    "rtl/sgm_ahb_regs.sv",
    "rtl/sgm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
  "bench": {
    "top": "sgm_tb",
    "files": [
      "tb/models/sgm_macro_trace_pkg.sv",
      "model/sgm_model_pkg.sv",
      "tb/sgm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=spill",
      "+test=flush",
      "+test=order",
      "+test=gaps",
      "+test=ahb",
      "+test=credits",
      "+test=stride8",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/sgm_model_pkg.sv",
  "macros": [
    "sgm_slice",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sgm_top/config.mk",
    "sdc": [
      "constraints/sgm_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_entries_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}