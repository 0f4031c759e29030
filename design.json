{
  "top": "road_refiner",
  "files": [
    "rtl/road_refiner_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/serial_divider.sv",
    "rtl/census_input.sv",
    "rtl/row_setup.sv",
    "rtl/row_prior_cache.sv",
    "rtl/window_centre.sv",
    "rtl/census_line_buffer.sv",
    "rtl/window_rotator.sv",
    "rtl/cost_lane.sv",
    "rtl/winner_select.sv",
    "rtl/result_output.sv",
    "rtl/map_fusion.sv",
    "rtl/map_store.sv",
    "rtl/map_convert.sv",
    "rtl/map_warp.sv",
    "rtl/map_stream.sv",
    "rtl/frame_pass.sv",
    "rtl/ring_slave.sv",
    "rtl/revision_ties.sv",
    "rtl/ring_registers.sv",
    "rtl/ring_crossing.sv",
    "rtl/mbist_controller.sv",
    "rtl/mbist_collar.sv",
    "rtl/road_refiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.352,
      "target_ns": 7.352
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "road_refiner_tb",
    "files": [
      "tb/road_refiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset,reset_in_pass,core_reset_config,commit_in_reset,status_core_reset",
      "+test=ring_reset,test_mode,scan_exit,test_mode_after_pixel,ring_reset_takes",
      "+test=protocol,setup_pending,pixel_burst,centre_column_row",
      "+test=frame_length,short_frame_setup,short_frame_row0,frame_in_init",
      "+test=backpressure,second_cut,second_cut_held,second_cut_stalled",
      "+test=ego_motion,map_fields,last_beat_held",
      "+test=map_edges,map_saturation",
      "+test=mbist,mbist_fault,bist_in_pass,mbist_abort",
      "+test=penalty,window_far_edge,warp_end_frame,warp_end_fused",
      "+test=roi_row0,revision,frame_tag_wrap",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/road_refiner_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
