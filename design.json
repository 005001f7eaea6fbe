{
  "top": "ild",
  "files": [
    "rtl/ild_sync.sv",
    "rtl/ild_reset_sync.sv",
    "rtl/ild_clock_gate.sv",
    "rtl/ild_byte_queue.sv",
    "rtl/ild_config_sync.sv",
    "rtl/ild_crossbar.sv",
    "rtl/ild_error_counters.sv",
    "rtl/ild_length_check.sv",
    "rtl/ild_length_decode.sv",
    "rtl/ild_mark_array.sv",
    "rtl/ild_mark_sram.sv",
    "rtl/ild_ring_node.sv",
    "rtl/ild_scan.sv",
    "rtl/ild_serial_path.sv",
    "rtl/ild_slot_check.sv",
    "rtl/ild_way_select.sv",
    "rtl/ild.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "ild_tb",
    "files": [
      "tb/ild_sram_fault_pkg.sv",
      "model/ild_model_pkg.sv",
      "tb/ild_tb.sv"
    ],
    "inc": [
      "tests/cases",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=aligned +seed=2",
      "+test=branches +seed=3",
      "+test=fills +seed=4",
      "+test=restarts +seed=5",
      "+test=resets +seed=6",
      "+test=ring +seed=7",
      "+test=credits +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=decode +seed=11",
      "+test=review +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ild_model_pkg.sv",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ild.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
