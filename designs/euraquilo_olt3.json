{
  "top": "euraquilo_olt3",
  "files": [
    "rtl/kit/sky130/olt_clock_gate.sv",
    "rtl/kit/sky130/olt_sram_256x32.sv",
    "rtl/kit/sky130/olt_sram_512x32.sv",
    "rtl/olt_sync.sv",
    "rtl/olt_reset_sync.sv",
    "rtl/olt_trigger.sv",
    "rtl/olt_framer.sv",
    "rtl/olt_scheduler.sv",
    "rtl/olt_aligner.sv",
    "rtl/olt_decoder.sv",
    "rtl/olt_ranging.sv",
    "rtl/olt_payload.sv",
    "rtl/olt_regs.sv",
    "rtl/olt_channel.sv",
    "rtl/euraquilo_olt.sv",
    "rtl/euraquilo_olt3.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_line",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_line_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "euraquilo_olt_tb",
    "files": [
      "model/olt_model_pkg.sv",
      "tb/euraquilo_olt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": {
      "OLT_CHANNELS": 3,
      "OLT_TOP": "euraquilo_olt3"
    },
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=line_reset",
      "+test=reg_reset",
      "+test=overflow",
      "+test=errors",
      "+test=short_preamble",
      "+test=one_node",
      "+test=disable",
      "+test=ranging",
      "+test=round_robin",
      "+test=saturation",
      "+test=trigger_mask"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/olt_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": null,
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
