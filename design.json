{
  "top": "wadmal_pse",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x32.sv",
    "rtl/cell_hash.sv",
    "rtl/hash_inserter.sv",
    "rtl/brick_loader.sv",
    "rtl/neighbor_cell.sv",
    "rtl/probe_sequencer.sv",
    "rtl/candidate_fetch.sv",
    "rtl/distance_lane.sv",
    "rtl/neighbor_list.sv",
    "rtl/list_writer.sv",
    "rtl/neighbor_search.sv",
    "rtl/multiplier_18x18.sv",
    "rtl/squarer_18.sv",
    "rtl/renormalizer.sv",
    "rtl/matrix_square_loop.sv",
    "rtl/covariance_accumulator.sv",
    "rtl/rsqrt_seed_table.sv",
    "rtl/rsqrt_unit.sv",
    "rtl/normal_orient.sv",
    "rtl/normal_pipeline.sv",
    "rtl/label_vote.sv",
    "rtl/plane_score.sv",
    "rtl/plane_select.sv",
    "rtl/label_refine.sv",
    "rtl/visited_map.sv",
    "rtl/walk_queue.sv",
    "rtl/walk_slots.sv",
    "rtl/component_walk.sv",
    "rtl/config_sync.sv",
    "rtl/status_sync.sv",
    "rtl/apb_regs.sv",
    "rtl/point_input_port.sv",
    "rtl/result_output_port.sv",
    "rtl/split_counter.sv",
    "rtl/engine_control.sv",
    "rtl/wadmal_pse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wadmal_pse_tb",
    "files": [
      "tb/pse_apb_master.sv",
      "tb/pse_port_monitor.sv",
      "tb/wadmal_pse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=table +seed=2",
      "+test=surface,shift_search +seed=3,17",
      "+test=config +seed=4",
      "+test=errors +seed=5",
      "+test=apb +seed=6",
      "+test=resets +seed=7",
      "+test=sweep,presetn_edge,rst_n_write +seed=8,15,16 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=order,order_resets +seed=9,10",
      "+test=hold,hold_resets +seed=11,12",
      "+test=one_beat_brick +seed=13",
      "+test=dropped_bricks +seed=14"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "brick_mpoints_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Variable Word Width Computation for Low Power"
    ]
  }
}
