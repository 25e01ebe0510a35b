{
  "top": "vector_cluster",
  "files": [
    "build/vector_cluster_eco3/src/rtl/apb_core_bridge.sv",
    "build/vector_cluster_eco3/src/rtl/apb_registers.sv",
    "build/vector_cluster_eco3/src/rtl/axi_read_master.sv",
    "build/vector_cluster_eco3/src/rtl/axi_write_master.sv",
    "build/vector_cluster_eco3/src/rtl/beat_fifo.sv",
    "build/vector_cluster_eco3/src/rtl/broadcast_engine.sv",
    "build/vector_cluster_eco3/src/rtl/burst_length_fifo.sv",
    "build/vector_cluster_eco3/src/rtl/burst_planner.sv",
    "build/vector_cluster_eco3/src/rtl/clock_mux.sv",
    "build/vector_cluster_eco3/src/rtl/cluster_bist.sv",
    "build/vector_cluster_eco3/src/rtl/command_frontend.sv",
    "build/vector_cluster_eco3/src/rtl/command_queue.sv",
    "build/vector_cluster_eco3/src/rtl/core_registers.sv",
    "build/vector_cluster_eco3/src/rtl/dma_engine.sv",
    "build/vector_cluster_eco3/src/rtl/event_logic.sv",
    "build/vector_cluster_eco3/src/rtl/kernel_buffer_port.sv",
    "build/vector_cluster_eco3/src/rtl/reset_synchronizer.sv",
    "build/vector_cluster_eco3/src/rtl/sram_kernel.sv",
    "build/vector_cluster_eco3/src/rtl/sync_2ff.sv",
    "build/vector_cluster_eco3/src/rtl/unit_link.sv",
    "build/vector_cluster_eco3/src/rtl/vector_cluster.sv",
    "build/vector_cluster_eco3/src/rtl/clock_gate.sv",
    "build/vector_cluster_eco3/src/rtl/entry_fifo.sv",
    "build/vector_cluster_eco3/src/rtl/kernel_fifo.sv",
    "build/vector_cluster_eco3/src/rtl/unit_dma_port.sv",
    "build/vector_cluster_eco3/src/rtl/unit_sequencer.sv",
    "build/vector_cluster_eco3/src/rtl/unit_clock_control.sv",
    "build/vector_cluster_eco3/src/rtl/unit_bist.sv",
    "build/vector_cluster_eco3/src/rtl/bank_arbiter.sv",
    "build/vector_cluster_eco3/src/rtl/bank_crossbar.sv",
    "build/vector_cluster_eco3/src/rtl/sram_bank.sv",
    "build/vector_cluster_eco3/src/rtl/sram_scratch.sv",
    "build/vector_cluster_eco3/src/rtl/lane_multiplier.sv",
    "build/vector_cluster_eco3/src/rtl/lane_accumulator.sv",
    "build/vector_cluster_eco3/src/rtl/spill_adder.sv",
    "build/vector_cluster_eco3/src/rtl/lane_round_saturate.sv",
    "build/vector_cluster_eco3/src/rtl/vector_lane.sv",
    "build/vector_cluster_eco3/src/rtl/vector_unit.sv"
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
    "top": "vector_cluster_tb",
    "files": [
      "build/vector_cluster_eco3/src/model/vcl_model_pkg.sv",
      "build/vector_cluster_eco3/src/tb/vcl_bench_pkg.sv",
      "build/vector_cluster_eco3/src/tb/vector_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=idle",
      "+test=partial_load",
      "+test=int16_long",
      "+test=strided_conflicts",
      "+test=dma_axi",
      "+test=resets",
      "+test=bist",
      "+test=ordering",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=error_unit"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/vector_cluster_eco3/src/model/vcl_model_pkg.sv",
  "macros": [
    "vector_unit",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vector_cluster/config.mk",
    "sdc": [
      "constraints/vector_cluster.drive.sdc",
      "constraints/vector_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_int8_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}