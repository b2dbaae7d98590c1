{
  "top": "ldpc_partition",
  "files": [
    "rtl/common/ldpc_clock_gate.v",
    "rtl/common/ldpc_ram_256x128.v",
    "rtl/common/ldpc_ram_256x256.v",
    "rtl/common/ldpc_ram_256x32.v",
    "rtl/common/ldpc_ram_64x256.v",
    "rtl/common/ldpc_regfile_128x384.v",
    "rtl/common/ldpc_reset_sync.v",
    "rtl/common/ldpc_sync.v",
    "rtl/partition/ldpc_inflight.v",
    "rtl/partition/ldpc_lane.v",
    "rtl/partition/ldpc_layer_state.v",
    "rtl/partition/ldpc_partition.v",
    "rtl/partition/ldpc_partition_status.v",
    "rtl/partition/ldpc_reequalizer.v",
    "rtl/partition/ldpc_reequalizer_settings.v",
    "rtl/partition/ldpc_reequalizer_slot.v",
    "rtl/partition/ldpc_sample_store.v",
    "rtl/partition/ldpc_scale_product.v",
    "rtl/partition/ldpc_sign_unit.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldpc_tb",
    "files": [
      "rtl/top/ldpc_burst_buffer.v",
      "rtl/top/ldpc_crossbar.v",
      "rtl/top/ldpc_dfe.v",
      "rtl/top/ldpc_input.v",
      "rtl/top/ldpc_loader.v",
      "rtl/top/ldpc_matrix_check.v",
      "rtl/top/ldpc_nbr_hub.v",
      "rtl/top/ldpc_payload.v",
      "rtl/top/ldpc_regs.v",
      "rtl/top/ldpc_ring_bridge.v",
      "rtl/top/ldpc_ring_node.v",
      "rtl/top/ldpc_sample_mover.v",
      "rtl/top/ldpc_seq_free_find.v",
      "rtl/top/ldpc_sequencer.v",
      "rtl/top/ldpc_top.v",
      "tb/ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=review_a",
      "+test=review_b",
      "+test=review_c",
      "+test=overrun",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_start +verilator+rand+reset+2",
      "+test=sweep_core",
      "+test=sweep_ring",
      "+test=sweep_both"
    ],
    "instance": "dut.u_partition_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "flow/sdc/ldpc_partition_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
