{
  "top": "beam_searcher",
  "files": [
    "rtl/beam_searcher_pkg.sv",
    "rtl/beam_searcher.sv",
    "rtl/clock_gate.sv",
    "rtl/control_port.sv",
    "rtl/correlator_column.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_receiver.sv",
    "rtl/lms_engine.sv",
    "rtl/lms_error_unit.sv",
    "rtl/lms_slice.sv",
    "rtl/midamble_correlator.sv",
    "rtl/profile_store.sv",
    "rtl/profile_unit.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/result_streamer.sv",
    "rtl/sample_buffer.sv",
    "rtl/slot_sequencer.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_bit.sv",
    "rtl/weight_memory.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    },
    {
      "port": "lane0_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "lane1_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "ctrl_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "beam_searcher_tb",
    "files": [
      "tb/beam_searcher_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=levels",
      "+test=clear",
      "+test=lane_stop",
      "+test=slot4_first",
      "+test=shadow",
      "+test=stall",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=3",
      "+test=core_reset_ctrl",
      "+test=errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/beam_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "adaptation_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware design of convolution calculation module based on systolic array (Wang and Tan, 2020), section 1.1"
    ]
  }
}
