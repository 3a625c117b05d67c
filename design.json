{
  "top": "mysid_gc",
  "files": [
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/revision_field.sv",
    "rtl/reset_sync.sv",
    "rtl/gc_clock_reset.sv",
    "rtl/gc_ingest.sv",
    "rtl/gc_parser.sv",
    "rtl/gc_liveness.sv",
    "rtl/gc_repacker.sv",
    "rtl/gc_output.sv",
    "rtl/gc_update.sv",
    "rtl/gc_index_port.sv",
    "rtl/gc_regs.sv",
    "rtl/gc_mbist.sv",
    "rtl/gc_tap.sv",
    "rtl/mysid_gc.sv"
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
      "tb/gc_model.sv",
      "tb/gc_read_path_model.sv",
      "tb/gc_index_engine_model.sv",
      "tb/gc_host_model.sv",
      "tb/gc_back_end_model.sv",
      "tb/gc_axil_master.sv",
      "tb/gc_tap_driver.sv",
      "tb/mysid_gc_tb.sv"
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
  "model": "tb/gc_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_1062.sdc"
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
