{
  "top": "mysid_gc",
  "files": [
    "build/mysid_gc_eco/src/rtl/sram_256x128.sv",
    "build/mysid_gc_eco/src/rtl/sram_256x64.sv",
    "build/mysid_gc_eco/src/rtl/clock_gate.sv",
    "build/mysid_gc_eco/src/rtl/sync_cell.sv",
    "build/mysid_gc_eco/src/rtl/reset_sync.sv",
    "build/mysid_gc_eco/src/rtl/gc_clock_reset.sv",
    "build/mysid_gc_eco/src/rtl/gc_ingest.sv",
    "build/mysid_gc_eco/src/rtl/gc_parser.sv",
    "build/mysid_gc_eco/src/rtl/gc_liveness.sv",
    "build/mysid_gc_eco/src/rtl/gc_repacker.sv",
    "build/mysid_gc_eco/src/rtl/gc_output.sv",
    "build/mysid_gc_eco/src/rtl/gc_update.sv",
    "build/mysid_gc_eco/src/rtl/gc_index_port.sv",
    "build/mysid_gc_eco/src/rtl/gc_regs.sv",
    "build/mysid_gc_eco/src/rtl/gc_mbist.sv",
    "build/mysid_gc_eco/src/rtl/gc_tap.sv",
    "build/mysid_gc_eco/src/rtl/mysid_gc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "mysid_gc_tb",
    "files": [
      "build/mysid_gc_eco/src/tb/gc_model.sv",
      "build/mysid_gc_eco/src/tb/gc_read_path_model.sv",
      "build/mysid_gc_eco/src/tb/gc_index_engine_model.sv",
      "build/mysid_gc_eco/src/tb/gc_host_model.sv",
      "build/mysid_gc_eco/src/tb/gc_back_end_model.sv",
      "build/mysid_gc_eco/src/tb/gc_axil_master.sv",
      "build/mysid_gc_eco/src/tb/gc_tap_driver.sv",
      "build/mysid_gc_eco/src/tb/mysid_gc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=small_records",
      "+test=held_confirms",
      "+test=sparse",
      "+test=errors",
      "+test=overwrites",
      "+test=core_reset",
      "+test=reset_random +verilator+rand+reset+2",
      "+test=registers",
      "+test=mbist",
      "+test=mbist_fault +mbist_fault=buf_b_hi",
      "+test=flush"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/mysid_gc_eco/src/tb/gc_model.sv",
  "macros": [
    "fakeram_256x128",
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
    "figure": "page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
