{
  "top": "mcr",
  "files": [
    "rtl/common/mcr_pkg.sv",
    "rtl/common/sram_2p.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "build/eco/rtl/lane/lane_adder_tree.sv",
    "build/eco/rtl/lane/lane_bank_array.sv",
    "build/eco/rtl/lane/lane_bank_read_control.sv",
    "build/eco/rtl/lane/lane_brick_cache.sv",
    "build/eco/rtl/lane/lane_brick_lookup.sv",
    "build/eco/rtl/lane/lane_brick_match.sv",
    "build/eco/rtl/lane/lane_byte_select.sv",
    "build/eco/rtl/lane/lane_carry_save_tree.sv",
    "build/eco/rtl/lane/lane_corner_interpolator.sv",
    "build/eco/rtl/lane/lane_displacement_interpolator.sv",
    "build/eco/rtl/lane/lane_input_queue.sv",
    "build/eco/rtl/lane/lane_output_stage.sv",
    "build/eco/rtl/lane/lane_request_queue.sv",
    "build/eco/rtl/lane/lane_source_coordinates.sv",
    "build/eco/rtl/lane/lane_temporal_blend.sv",
    "build/eco/rtl/lane/lane_victim_select.sv",
    "build/eco/rtl/lane/mcr_lane.sv",
    "rtl/top/bus_pipe.sv",
    "rtl/top/cmd_decoder.sv",
    "rtl/top/collector.sv",
    "rtl/top/disp_store.sv",
    "rtl/top/fill_master.sv",
    "rtl/top/grid_sequencer.sv",
    "rtl/top/miss_arbiter.sv",
    "rtl/top/register_slice.sv",
    "rtl/top/mcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "bus_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bus_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcr_tb",
    "files": [
      "build/eco/tb/models/bank_monitor.sv",
      "build/eco/tb/models/fakeregfile_128x64.sv",
      "build/eco/tb/models/fakeregfile_64x64.sv",
      "build/eco/tb/mcr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lane_miss +seed=2",
      "+test=deadlock +seed=3",
      "+test=volume_change +seed=4",
      "+test=one_brick +seed=5",
      "+test=handshake +seed=6",
      "+test=framing +seed=7",
      "+test=fill_error +seed=8",
      "+test=resets +seed=9",
      "+test=collision +seed=10",
      "+test=faces +seed=11",
      "+test=reuse +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mcr_model.py",
  "macros": [
    "fakeregfile_128x64",
    "mcr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcr/config.mk",
    "sdc": [
      "constraints/mcr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
