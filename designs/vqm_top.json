{
  "top": "vqm_top",
  "files": [
    "rtl/vqm_sync.sv",
    "rtl/vqm_reset_sync.sv",
    "rtl/vqm_data_sram.sv",
    "rtl/vqm_link_sram.sv",
    "rtl/vqm_desc_sram.sv",
    "rtl/vqm_free_list_rf.sv",
    "rtl/vqm_segment_rf.sv",
    "rtl/vqm_lane_register.sv",
    "rtl/vqm_bank_datapath.sv",
    "rtl/vqm_link_port.sv",
    "rtl/vqm_age_table.sv",
    "rtl/vqm_ring_copy.sv",
    "rtl/vqm_ring_status.sv",
    "rtl/vqm_ring_node.sv",
    "rtl/vqm_tile.sv",
    "rtl/vqm_reset_tree.sv",
    "rtl/vqm_alignment.sv",
    "rtl/vqm_descriptor_store.sv",
    "rtl/vqm_queue_manager.sv",
    "rtl/vqm_free_list.sv",
    "rtl/vqm_enqueue_port.sv",
    "rtl/vqm_dequeue_port.sv",
    "rtl/vqm_crossbar.sv",
    "rtl/vqm_segment_table.sv",
    "rtl/vqm_engine_buffer.sv",
    "rtl/vqm_register_slice.sv",
    "rtl/vqm_axi_master.sv",
    "rtl/vqm_overflow_engine.sv",
    "rtl/vqm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vqm_tb",
    "files": [
      "model/vqm_model.sv",
      "tb/vqm_axi_slave.sv",
      "tb/vqm_enq_agent.sv",
      "tb/vqm_deq_agent.sv",
      "tb/vqm_ring_agent.sv",
      "tb/vqm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=next_pointer +then=age_sweeps",
      "+test=two_dequeue +then=age_count",
      "+test=ordering",
      "+test=overflow +case=sustained +axi_latency=200 +seed=6",
      "+test=overflow +case=skip +then=skip_marks",
      "+test=overflow +case=errors",
      "+test=reset +case=main",
      "+test=reset +case=overflow",
      "+test=reset +case=transfer +seed=11",
      "+test=reset +case=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vqm_model.sv",
  "macros": [
    "vqm_tile",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/vqm_top.func.sdc",
      "constraints/vqm_top.shift.sdc"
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
