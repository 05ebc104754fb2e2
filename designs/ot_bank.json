{
  "top": "ot_bank",
  "files": [
    "rtl/ot_bank_pkg.sv",
    "rtl/ot_sram_256x32.sv",
    "rtl/ot_sram_256x128.sv",
    "rtl/ot_clock_gate.sv",
    "rtl/ot_sync.sv",
    "rtl/ot_reset_sync.sv",
    "rtl/ot_skid.sv",
    "rtl/ot_bank.sv",
    "rtl/ot_bank_clear.sv",
    "rtl/ot_bank_command.sv",
    "rtl/ot_bank_event.sv",
    "rtl/ot_bank_lookup.sv",
    "rtl/ot_bank_notice.sv",
    "rtl/ot_bank_pipe.sv",
    "rtl/ot_bank_queue.sv",
    "rtl/ot_bank_update.sv",
    "rtl/ot_bank_walker.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ot_tb",
    "files": [
      "rtl/ot_order.sv",
      "rtl/ot_order_cq.sv",
      "rtl/ot_order_cq_row.sv",
      "rtl/ot_order_event_input.sv",
      "rtl/ot_order_event_select.sv",
      "rtl/ot_order_first.sv",
      "rtl/ot_order_grant.sv",
      "rtl/ot_order_lookup.sv",
      "rtl/ot_order_notice.sv",
      "rtl/ot_order_pwt.sv",
      "rtl/ot_order_pwt_entry.sv",
      "rtl/ot_order_response.sv",
      "rtl/ot_order_track.sv",
      "rtl/ot_apb_counter.sv",
      "rtl/ot_apb_pclk.sv",
      "rtl/ot_apb_regs.sv",
      "rtl/ot_top.sv",
      "rtl/ot_top_bank_port.sv",
      "rtl/ot_top_decode.sv",
      "rtl/ot_top_dispatch.sv",
      "rtl/ot_top_events.sv",
      "rtl/ot_top_link.sv",
      "rtl/ot_top_release.sv",
      "rtl/ot_top_reset.sv",
      "rtl/ot_top_rsp_merge.sv",
      "rtl/ot_top_wb_merge.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/ot_tb_pkg.sv",
      "tb/ot_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=resets +seed=3",
      "+test=stress +seed=4",
      "+test=directed +seed=5",
      "+test=flush +seed=6",
      "+test=early +seed=7",
      "+test=notices +seed=8",
      "+test=protocol +seed=9",
      "+test=corners +seed=10",
      "+test=windows +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ot_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ot_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}