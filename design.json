{
  "top": "raid_engine",
  "files": [
    "rtl/raid_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/child_issue.sv",
    "rtl/clock_gate.sv",
    "rtl/cmd_channel.sv",
    "rtl/counters.sv",
    "rtl/cpl_ingress.sv",
    "rtl/cpl_queue.sv",
    "rtl/fifo_sync.sv",
    "rtl/geometry.sv",
    "rtl/geometry_divider.sv",
    "rtl/geometry_residue.sv",
    "rtl/host_cpl.sv",
    "rtl/map_lookup.sv",
    "rtl/parent_bank.sv",
    "rtl/parent_table.sv",
    "rtl/raid_engine.sv",
    "rtl/req_ingress.sv",
    "rtl/reset_generation.sv",
    "rtl/reset_sync.sv",
    "rtl/splitter.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/stripe_lock.sv",
    "rtl/sync_2ff.sv",
    "rtl/wait_list.sv"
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
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "raid_engine_tb",
    "files": [
      "tb/raid_tb_pkg.sv",
      "tb/raid_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/geometry.hex",
      "tests/cases/lock_script.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=latency",
      "+test=raid5",
      "+test=geometry",
      "+test=lock",
      "+test=completion",
      "+test=apb",
      "+test=backpressure",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/raid_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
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
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
