{
  "top": "acq_bank",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_taps_pkg.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_bank_history.sv",
    "rtl/acq_bank_syndrome.sv",
    "rtl/acq_bank_slot.sv",
    "rtl/acq_bank_drain.sv",
    "rtl/acq_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "acq_tb",
    "files": [
      "rtl/acq_score_pkg.sv",
      "rtl/acq_sync.sv",
      "rtl/acq_reset_sync.sv",
      "rtl/acq_pipe.sv",
      "rtl/acq_sram_256x32.sv",
      "rtl/acq_sram_512x32.sv",
      "rtl/acq_bist_collar.sv",
      "rtl/acq_symbol_input.sv",
      "rtl/acq_score_engine.sv",
      "rtl/acq_arbiter.sv",
      "rtl/acq_lock_control.sv",
      "rtl/acq_replay_writer.sv",
      "rtl/acq_replay_reader.sv",
      "rtl/acq_depuncture.sv",
      "rtl/acq_skid_buffer.sv",
      "rtl/acq_replay.sv",
      "rtl/acq_mbist.sv",
      "rtl/acq_ring_node.sv",
      "rtl/acq_regfile.sv",
      "rtl/acq_top.sv",
      "tb/acq_tb_pkg.sv",
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=acquire +seed=1",
      "+test=acquire +seed=2",
      "+test=margin",
      "+test=restart",
      "+test=follow",
      "+test=bist",
      "+test=bist +sram_fault=u_collar:100:7 +sram_read_fault=u_collar:96:2",
      "+test=ring +seed=3",
      "+test=backlog",
      "+test=resets +seed=1",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acq_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/acq_bank/setup.tcl",
    "sdc": [
      "constraints/acq_bank_func.sdc"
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
