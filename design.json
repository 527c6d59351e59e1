{
  "top": "stash_cluster",
  "files": [
    "rtl/common/clock_buffer.v",
    "rtl/common/clock_gate.v",
    "rtl/common/clock_mux.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sram_256x34.v",
    "rtl/common/sram_64x256.v",
    "rtl/common/synchronizer.v",
    "rtl/tile/array_read_mux.v",
    "rtl/tile/bank_crossbar.v",
    "rtl/tile/core_port.v",
    "rtl/tile/descriptor_queue.v",
    "rtl/tile/l2_notice.v",
    "rtl/tile/line_bank.v",
    "rtl/tile/registered_fifo.v",
    "rtl/tile/release_control.v",
    "rtl/tile/release_queue.v",
    "rtl/tile/rotating_chooser.v",
    "rtl/tile/sleep_control.v",
    "rtl/tile/slot_allocator.v",
    "rtl/tile/slot_map.v",
    "rtl/tile/slot_search.v",
    "rtl/tile/stash_tile.v",
    "rtl/tile/tile_input_register.v",
    "rtl/spine/spine_apb.v",
    "rtl/spine/spine_branch.v",
    "rtl/spine/spine_clocks.v",
    "rtl/spine/spine_completion.v",
    "rtl/spine/spine_counters.v",
    "rtl/spine/spine_crossing.v",
    "rtl/spine/spine_egress.v",
    "rtl/spine/spine_event_counter.v",
    "rtl/spine/spine_ingress.v",
    "rtl/spine/spine_power.v",
    "rtl/spine/spine_reset.v",
    "rtl/spine/spine_translate.v",
    "rtl/stash_cluster.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "test_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stash_cluster_tb",
    "files": [
      "model/stash_model.sv",
      "tb/stash_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_sequence",
      "+test=descriptors",
      "+test=spill",
      "+test=banks",
      "+test=releases",
      "+test=sleep",
      "+test=pll",
      "+test=l2_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stash_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x34",
    "cluster_pll",
    "stash_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stash_cluster/setup.tcl",
    "sdc": [
      "constraints/stash_cluster/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}