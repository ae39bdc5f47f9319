{
  "top": "mfc",
  "files": [
    "rtl/mfc_pkg.sv",
    "rtl/mfc.sv",
    "rtl/mfc_age_list.sv",
    "rtl/mfc_ahb_slave.sv",
    "rtl/mfc_back.sv",
    "rtl/mfc_clock_gate.sv",
    "rtl/mfc_context.sv",
    "rtl/mfc_core.sv",
    "rtl/mfc_dispatch.sv",
    "rtl/mfc_fabric_request.sv",
    "rtl/mfc_find_first.sv",
    "rtl/mfc_front.sv",
    "rtl/mfc_get_path.sv",
    "rtl/mfc_index_check.sv",
    "rtl/mfc_intake.sv",
    "rtl/mfc_list_engine.sv",
    "rtl/mfc_mbist.sv",
    "rtl/mfc_order.sv",
    "rtl/mfc_put_path.sv",
    "rtl/mfc_queue.sv",
    "rtl/mfc_ram_256x128.sv",
    "rtl/mfc_ram_64x256.sv",
    "rtl/mfc_ram_collar.sv",
    "rtl/mfc_refill.sv",
    "rtl/mfc_regfile_collar.sv",
    "rtl/mfc_reset_sync.sv",
    "rtl/mfc_rf_128x64.sv",
    "rtl/mfc_rf_64x64.sv",
    "rtl/mfc_slb.sv",
    "rtl/mfc_sync2.sv",
    "rtl/mfc_tag_groups.sv",
    "rtl/mfc_tap.sv",
    "rtl/mfc_tap_controller.sv",
    "rtl/mfc_tlb.sv",
    "rtl/mfc_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.072,
      "target_ns": 1.072
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "mfc_tb",
    "files": [
      "tb/mfc_tb_pkg.sv",
      "tb/mfc_tb_local_store.sv",
      "tb/mfc_tb_ring_stop.sv",
      "tb/mfc_tb_walker.sv",
      "tb/mfc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=lists",
      "+test=translation",
      "+test=ordering",
      "+test=errors",
      "+test=ahb",
      "+test=reset",
      "+test=resets_other",
      "+test=random +seed=1",
      "+test=small",
      "+test=counterexamples"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mfc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mfc_func.sdc"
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