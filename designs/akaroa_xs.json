{
  "top": "akaroa_xs",
  "files": [
    "rtl/akaroa_pkg.sv",
    "rtl/lib/akaroa_clock_gate.sv",
    "rtl/lib/akaroa_clock_mux.sv",
    "rtl/lib/akaroa_reset_sync.sv",
    "rtl/lib/akaroa_sram_256x32.sv",
    "rtl/lib/akaroa_sram_256x48.sv",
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
    "rtl/tile/akaroa_used_lanes.sv",
    "rtl/top/akaroa_apb_slave.sv",
    "rtl/top/akaroa_bank_feeder.sv",
    "rtl/top/akaroa_chunk_reader.sv",
    "rtl/top/akaroa_collection_reader.sv",
    "rtl/top/akaroa_collection_writer.sv",
    "rtl/top/akaroa_control.sv",
    "rtl/top/akaroa_expander.sv",
    "rtl/top/akaroa_hit_intake.sv",
    "rtl/top/akaroa_hit_queue.sv",
    "rtl/top/akaroa_record_merger.sv",
    "rtl/top/akaroa_resets.sv",
    "rtl/top/akaroa_segment_queue.sv",
    "rtl/top/akaroa_sequencer.sv",
    "rtl/top/akaroa_write_stage.sv",
    "rtl/top/akaroa_xs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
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
    "top": "akaroa_xs_tb",
    "files": [
      "tb/akaroa_tb_pkg.sv",
      "tb/akaroa_xs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=resets +seed=11",
      "+test=workload +seed=1",
      "+test=overload +seed=4",
      "+test=overflow +seed=5",
      "+test=runclear +seed=8",
      "+test=presetn +seed=9",
      "+test=stall +seed=3",
      "+test=tol0 +seed=2",
      "+test=hold +seed=10",
      "+test=random +seed=6",
      "+test=restart +seed=12",
      "+test=late +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/akaroa_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "akaroa_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/akaroa_xs.tcl",
    "sdc": [
      "constraints/akaroa_xs.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Novel VLSI Architecture for 1-D DCT Transform Based on Pseudo-Correlation Structures"
    ]
  }
}