{
  "top": "aeq",
  "files": [
    "rtl/aeq_clock_gate.sv",
    "rtl/aeq_error.sv",
    "rtl/aeq_booth_recoder.sv",
    "rtl/aeq_booth_row.sv",
    "rtl/aeq_csa_tree.sv",
    "rtl/aeq_gradient_product.sv",
    "rtl/aeq_gradient.sv",
    "rtl/aeq_lock.sv",
    "rtl/aeq_regressor_queue.sv",
    "rtl/aeq_tap_bank.sv",
    "rtl/aeq_adapt.sv",
    "rtl/aeq_sync.sv",
    "rtl/aeq_apb.sv",
    "rtl/aeq_delay_line.sv",
    "rtl/aeq_tap_product.sv",
    "rtl/aeq_filter.sv",
    "rtl/aeq_sram_256x32.sv",
    "rtl/aeq_pilot.sv",
    "rtl/aeq_regs.sv",
    "rtl/aeq_schedule.sv",
    "rtl/aeq_sram_256x64.sv",
    "rtl/aeq_tap_ctrl.sv",
    "rtl/aeq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aeq_tb",
    "files": [
      "sim/fakeram7_256x32.v",
      "sim/fakeram_256x64.v",
      "model/aeq_model.sv",
      "tb/aeq_tb_pkg.sv",
      "tb/aeq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=switch",
      "+test=resets",
      "+test=restore_apb_reset",
      "+test=reset_during_write",
      "+test=frame_shift",
      "+test=contention",
      "+test=gaps",
      "+test=lock_switch"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/aeq_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "thesis on binary, logarithmic and BCD multiplier architectures, sections 2.4 and 2.6"
    ]
  }
}
