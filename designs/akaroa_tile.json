{
  "top": "akaroa_tile",
  "files": [
    "rtl/akaroa_pkg.sv",
    "rtl/lib/akaroa_clock_gate.sv",
    "rtl/lib/akaroa_reset_sync.sv",
    "rtl/lib/akaroa_sync.sv",
    "rtl/tile/akaroa_assigner.sv",
    "rtl/tile/akaroa_compare_array.sv",
    "rtl/tile/akaroa_hit_store.sv",
    "rtl/tile/akaroa_hit_used.sv",
    "rtl/tile/akaroa_lane_bank.sv",
    "rtl/tile/akaroa_record_fifo.sv",
    "rtl/tile/akaroa_record_former.sv",
    "rtl/tile/akaroa_record_output.sv",
    "rtl/tile/akaroa_row_terms.sv",
    "rtl/tile/akaroa_segment_links.sv",
    "rtl/tile/akaroa_tile.sv",
    "rtl/tile/akaroa_tile_control.sv",
    "rtl/tile/akaroa_used_lanes.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "akaroa_tile_tb",
    "files": [
      "tb/akaroa_tb_pkg.sv",
      "tb/akaroa_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=6",
      "+test=passes +seed=2",
      "+test=full +seed=3",
      "+test=latency +seed=4",
      "+test=stall +seed=5",
      "+test=stall +seed=7 +cases=tests/cases/tile_random.hex",
      "+test=reset +seed=8",
      "+test=reset +seed=9 +cases=tests/cases/tile_full.hex",
      "+test=links +seed=10",
      "+test=random +seed=12 +cases=tests/cases/tile_links.hex",
      "+test=pulse +seed=13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/akaroa_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/akaroa_tile.tcl",
    "sdc": [
      "constraints/akaroa_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Novel VLSI Architecture for 1-D DCT Transform Based on Pseudo-Correlation Structures"
    ]
  }
}