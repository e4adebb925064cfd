{
  "top": "plover_cluster",
  "files": [
    "rtl/plover_clock_gate.sv",
    "rtl/plover_gated_register.sv",
    "rtl/plover_sram_256x128.sv",
    "rtl/plover_mbist.sv",
    "rtl/plover_bank_controller.sv",
    "rtl/plover_gather_fifo.sv",
    "rtl/plover_edge_former.sv",
    "rtl/plover_mac_lane.sv",
    "rtl/plover_mac_array.sv",
    "rtl/plover_requantizer.sv",
    "rtl/plover_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "plover_tile_tb",
    "files": [
      "rtl/plover_clock_mux.sv",
      "rtl/plover_sync.sv",
      "rtl/plover_sram_2048x39.sv",
      "rtl/plover_round_robin.sv",
      "rtl/plover_ring_node.sv",
      "rtl/plover_core_registers.sv",
      "rtl/plover_stream_input.sv",
      "rtl/plover_neighbor_loader.sv",
      "rtl/plover_weight_store.sv",
      "rtl/plover_sequencer.sv",
      "rtl/plover_gather_dispatcher.sv",
      "rtl/plover_gather_crossbar.sv",
      "rtl/plover_result_streamer.sv",
      "rtl/plover_tile.sv",
      "tb/plover_tb_pkg.sv",
      "tb/plover_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_layer",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min +seed=3 +verilator+rand+reset+2",
      "+test=refusal",
      "+test=requant",
      "+test=ring",
      "+test=bist",
      "+test=bist_stuck +sram_stuck=u_cluster_2.*g_sram[1]. +sram_stuck_bit=77 +fail_banks=200 +fail_spine=0"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_cluster_0"
  },
  "spec": "doc/spec.rst",
  "model": "model/plover_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/plover_cluster/config.mk",
    "sdc": [
      "constraints/plover_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
