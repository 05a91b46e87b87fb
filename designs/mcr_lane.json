{
  "top": "mcr_lane",
  "files": [
    "rtl/common/mcr_pkg.sv",
    "rtl/common/sram_2p.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/lane/lane_adder_tree.sv",
    "rtl/lane/lane_bank_array.sv",
    "rtl/lane/lane_bank_read_control.sv",
    "rtl/lane/lane_brick_cache.sv",
    "rtl/lane/lane_brick_lookup.sv",
    "rtl/lane/lane_brick_match.sv",
    "rtl/lane/lane_byte_select.sv",
    "rtl/lane/lane_carry_save_tree.sv",
    "rtl/lane/lane_corner_interpolator.sv",
    "rtl/lane/lane_displacement_interpolator.sv",
    "rtl/lane/lane_input_queue.sv",
    "rtl/lane/lane_output_stage.sv",
    "rtl/lane/lane_request_queue.sv",
    "rtl/lane/lane_source_coordinates.sv",
    "rtl/lane/lane_temporal_blend.sv",
    "rtl/lane/lane_victim_select.sv",
    "rtl/lane/mcr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "mcr_tb",
    "files": [
      "rtl/top/bus_pipe.sv",
      "rtl/top/cmd_decoder.sv",
      "rtl/top/collector.sv",
      "rtl/top/disp_store.sv",
      "rtl/top/fill_master.sv",
      "rtl/top/grid_sequencer.sv",
      "rtl/top/miss_arbiter.sv",
      "rtl/top/register_slice.sv",
      "rtl/top/mcr.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/mcr_tb.sv"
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
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/mcr_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcr_lane/config.mk",
    "sdc": [
      "constraints/mcr_lane.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}