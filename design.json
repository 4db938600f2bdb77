{
  "top": "tcu",
  "files": [
    "rtl/tcu_pkg.sv",
    "rtl/tcu.sv",
    "rtl/tcu_axi_lite.sv",
    "rtl/tcu_checker.sv",
    "rtl/tcu_clock_divider.sv",
    "rtl/tcu_clock_gate.sv",
    "rtl/tcu_descriptors.sv",
    "rtl/tcu_header_pool.sv",
    "rtl/tcu_ingest.sv",
    "rtl/tcu_pick.sv",
    "rtl/tcu_port_station.sv",
    "rtl/tcu_ram_256x128.sv",
    "rtl/tcu_ram_256x64.sv",
    "rtl/tcu_ram_64x28.sv",
    "rtl/tcu_recency_filter.sv",
    "rtl/tcu_reclaim.sv",
    "rtl/tcu_regfile_128x64.sv",
    "rtl/tcu_regs.sv",
    "rtl/tcu_reset_pipe.sv",
    "rtl/tcu_rollback.sv",
    "rtl/tcu_sequencer.sv",
    "rtl/tcu_slot_alloc.sv",
    "rtl/tcu_staging.sv",
    "rtl/tcu_tracker.sv",
    "rtl/tcu_trunk.sv",
    "rtl/tcu_undo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tcu_tb",
    "files": [
      "tb/tcu_tb_pkg.sv",
      "tb/tcu_stage_groups.sv",
      "tb/tcu_axi_master.sv",
      "tb/tcu_scoreboard.sv",
      "tb/tcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short_transactions",
      "+test=record_patterns",
      "+test=max_length",
      "+test=rollback",
      "+test=protocol_errors",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=exhaustion",
      "+test=fatal_restore",
      "+test=dependency_ordering"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tcu_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_entries_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware Transactional Memory for GPU Architectures"
    ]
  }
}
