{
  "top": "vector_cluster",
  "files": [
    "rtl/apb_core_bridge.sv",
    "rtl/apb_registers.sv",
    "rtl/axi_read_master.sv",
    "rtl/axi_write_master.sv",
    "rtl/beat_fifo.sv",
    "rtl/broadcast_engine.sv",
    "rtl/burst_length_fifo.sv",
    "rtl/burst_planner.sv",
    "rtl/clock_mux.sv",
    "rtl/cluster_bist.sv",
    "rtl/command_frontend.sv",
    "rtl/command_queue.sv",
    "rtl/core_registers.sv",
    "rtl/dma_engine.sv",
    "rtl/event_logic.sv",
    "rtl/kernel_buffer_port.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_kernel.sv",
    "rtl/sync_2ff.sv",
    "rtl/unit_link.sv",
    "rtl/vector_cluster.sv",
    "rtl/clock_gate.sv",
    "rtl/entry_fifo.sv",
    "rtl/kernel_fifo.sv",
    "rtl/unit_dma_port.sv",
    "rtl/unit_sequencer.sv",
    "rtl/unit_clock_control.sv",
    "rtl/unit_bist.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_crossbar.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_scratch.sv",
    "rtl/lane_multiplier.sv",
    "rtl/lane_accumulator.sv",
    "rtl/spill_adder.sv",
    "rtl/lane_round_saturate.sv",
    "rtl/vector_lane.sv",
    "rtl/vector_unit.sv"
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
      "model/vcl_model_pkg.sv",
      "tb/vcl_bench_pkg.sv",
      "tb/vector_cluster_tb.sv"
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
  "model": "model/vcl_model_pkg.sv",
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