{
  "top": "acq_top",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_taps_pkg.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_score_pkg.sv",
    "rtl/acq_bank_history.sv",
    "rtl/acq_bank_syndrome.sv",
    "rtl/acq_bank_slot.sv",
    "rtl/acq_bank_drain.sv",
    "rtl/acq_bank.sv",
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
    "rtl/acq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/acq_tb_pkg.sv",
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=acquire +seed=1",
      "+test=acquire +seed=2",
      "+test=margin",
      "+test=restart",
      "+test=follow",
      "+test=bist",
      "+test=bist +sram_fault=u_replay:100:7 +sram_read_fault=u_collar:96:2",
      "+test=ring +seed=3",
      "+test=backlog",
      "+test=resets +seed=1",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "acq_bank"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/acq_top/setup.tcl",
    "sdc": [
      "constraints/acq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
