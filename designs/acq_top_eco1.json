{
  "top": "acq_top",
  "files": [
    "build/acq_top_eco1/src/rtl/acq_pkg.sv",
    "build/acq_top_eco1/src/rtl/acq_taps_pkg.sv",
    "build/acq_top_eco1/src/rtl/acq_clock_gate.sv",
    "build/acq_top_eco1/src/rtl/acq_score_pkg.sv",
    "build/acq_top_eco1/src/rtl/acq_bank_history.sv",
    "build/acq_top_eco1/src/rtl/acq_bank_syndrome.sv",
    "build/acq_top_eco1/src/rtl/acq_bank_slot.sv",
    "build/acq_top_eco1/src/rtl/acq_bank_drain.sv",
    "build/acq_top_eco1/src/rtl/acq_bank.sv",
    "build/acq_top_eco1/src/rtl/acq_sync.sv",
    "build/acq_top_eco1/src/rtl/acq_reset_sync.sv",
    "build/acq_top_eco1/src/rtl/acq_pipe.sv",
    "build/acq_top_eco1/src/rtl/acq_sram_256x32.sv",
    "build/acq_top_eco1/src/rtl/acq_sram_512x32.sv",
    "build/acq_top_eco1/src/rtl/acq_bist_collar.sv",
    "build/acq_top_eco1/src/rtl/acq_symbol_input.sv",
    "build/acq_top_eco1/src/rtl/acq_score_engine.sv",
    "build/acq_top_eco1/src/rtl/acq_arbiter.sv",
    "build/acq_top_eco1/src/rtl/acq_lock_control.sv",
    "build/acq_top_eco1/src/rtl/acq_replay_writer.sv",
    "build/acq_top_eco1/src/rtl/acq_replay_reader.sv",
    "build/acq_top_eco1/src/rtl/acq_depuncture.sv",
    "build/acq_top_eco1/src/rtl/acq_skid_buffer.sv",
    "build/acq_top_eco1/src/rtl/acq_replay.sv",
    "build/acq_top_eco1/src/rtl/acq_mbist.sv",
    "build/acq_top_eco1/src/rtl/acq_ring_node.sv",
    "build/acq_top_eco1/src/rtl/acq_regfile.sv",
    "build/acq_top_eco1/src/rtl/acq_top.sv"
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
      "build/acq_top_eco1/src/tb/acq_tb_pkg.sv",
      "build/acq_top_eco1/src/tb/acq_tb.sv"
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
      "+test=ring +seed=3 +then=swap_loss",
      "+test=backlog",
      "+test=resets +seed=1",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/acq_top_eco1/src/model/acq_model.py",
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
