{
  "top": "vector_unit",
  "files": [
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vector_unit_tb",
    "files": [
      "model/vcl_model_pkg.sv",
      "tb/vector_unit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=ops",
      "+test=pressure +seed=1",
      "+test=pressure +seed=2",
      "+test=wake",
      "+test=writeback",
      "+test=bist +stuck_macro=u_bank2.u_macro",
      "+test=bist +stuck_macro=g_lane[1].u_lane.u_scratch.u_macro"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/vcl_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vector_unit/config.mk",
    "sdc": [
      "constraints/vector_unit.drive.sdc",
      "constraints/vector_unit.sdc"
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